#!/bin/sh
# Top and handshake testbenches on a source tree, clean and with each hand-made mutant applied
# Usage: run_mutants.sh TREE [MUTANT_FOLDER]
# Exits 1 when the clean tree fails, a mutant does not apply, or a mutant
# survives every run of both testbenches.

set -u

tree=$(cd "${1:?source tree}" && pwd)
mutants=$(cd "${2:-$(dirname "$0")/mutants}" && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/mutants.XXXXXX")
config=signoff/blit_engine.toml
threads=4
status=0

# Copy of the tree without its build folder and history
copy_tree() {
    rm -rf "$work/tree"
    mkdir -p "$work/tree/build"
    tar -C "$tree" --exclude=./build --exclude=./.git -cf - . | tar -C "$work/tree" -xf -
}

# Failing runs of the top testbench, "none", or "no-run" when it did not run
failing_runs() {
    python3 - "$work/tree/build/signoff/blit_engine/report.json" <<'EOF'
import json, sys
try:
    bench = json.load(open(sys.argv[1]))["checks"]["bench"]
except (OSError, KeyError, ValueError):
    print("no-report")
    sys.exit()
runs = [item["name"][4:] for item in bench["items"]
        if item["name"].startswith("run/") and item["status"] != "pass"]
if runs:
    print(" ".join(runs))
elif bench["status"] == "pass":
    print("none")
else:
    print("no-run")
EOF
}

# The top testbench's failing runs, then the handshake testbench's, which
# the bench check leaves to coverage
run_bench() {
    (cd "$work/tree" && signoff run "$config" --only bench -j "$threads" > "$work/$1.log" 2>&1)
    runs=$(failing_runs)
    case $runs in no-run|no-report) echo "$runs"; return ;; esac
    (cd "$work/tree" && make --no-print-directory handshake BUILD_DIR=build > "$work/$1.handshake.log" 2>&1)
    handshake=$(sed -n 's/^UNIT \(handshake_[a-z_]*\) FAIL.*/\1/p' "$work/$1.handshake.log" | tr '\n' ' ')
    if ! grep -q '^UNIT handshake_' "$work/$1.handshake.log"; then
        echo no-run
    elif [ "$runs" = none ] && [ -z "$handshake" ]; then
        echo none
    elif [ "$runs" = none ]; then
        echo "$handshake"
    else
        echo "$runs $handshake"
    fi
}

copy_tree
clean=$(run_bench clean)
echo "clean: failing runs: $clean"
if [ "$clean" != none ]; then
    echo "the clean tree fails, log in $work/clean.log"
    exit 1
fi

for patch in "$mutants"/*.patch; do
    name=$(basename "$patch" .patch)
    copy_tree
    if ! (cd "$work/tree" && patch -p1 -s < "$patch"); then
        echo "$name: DOES NOT APPLY"
        status=1
        continue
    fi
    caught=$(run_bench "$name")
    if [ "$caught" = none ]; then
        echo "$name: SURVIVED"
        status=1
    elif [ "$caught" = no-run ] || [ "$caught" = no-report ]; then
        echo "$name: bench did not run, log in $work/$name.log"
        status=1
    else
        echo "$name: caught by $caught"
    fi
done

rm -rf "$work/tree"
echo "logs in $work"
exit $status
