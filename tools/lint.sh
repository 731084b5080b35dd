#!/bin/sh
# Elaboration in Verilator, the sign-off's simulator, where every default
# warning fails: lint.sh LOG TOP FILE...
# The kit's cell models carry specify blocks, which it ignores with a warning.

log=$1
top=$2
shift 2

verilator --lint-only -Wno-SPECIFYIGN --top-module "$top" "$@" > "$log" 2>&1
