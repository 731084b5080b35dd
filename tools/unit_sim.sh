#!/bin/sh
# A testbench run in Poppy from a start of zeros: unit_sim.sh LOG TOP SEED THREADS FILE...
# The sign-off's two-state simulator starts every variable at 0 as well. From
# an unknown start the assertions in the RTL fail on the first edge, before
# any reset has acted.

log=$1
top=$2
seed=$3
threads=$4
shift 4

exec "$(dirname "$0")/simulate.sh" "$log" "$top" "$seed" "$threads" --x-initial 0 "$@"
