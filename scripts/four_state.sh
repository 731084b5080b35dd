#!/bin/sh
# Four-state reset check: four_state.sh [--netlist FILE] [--design JSON] [--out DIR] [--seed N]
# A netlist run reports as four_state_netlist.
# Record of a failing run: see the section on the four-state check in the run record of the own checks.

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
design_json=design.json
out=/var/cache/blit_checks/four_state
seed=1
threads=${THREADS:-4}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --design) design_json=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1"; echo "CHECK four_state FAIL no-run"; exit 2 ;;
    esac
done

check=four_state
[ -n "$netlist" ] && check=four_state_netlist

fail() {
    echo "$check: $1"
    echo "CHECK $check FAIL $2"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out" no-run
cd "$root" || fail "no project root" no-run

# Sources
python3 scripts/cell_models.py --stdcell "$stdcell" --out "$out/cells.v" > /dev/null \
    || fail "no cell models from $stdcell" no-run
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json") \
    || fail "$design_json is unread" no-run
case $top in
    blit_engine) harness=four_state_tb ;;
    blit_engine_1p) harness=four_state_1p_tb ;;
    *) fail "no four-state harness for the top $top of $design_json" no-run ;;
esac
if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || fail "netlist $netlist is missing" no-run
    grep -Eq "^module $top[[:space:]]*\(" "$netlist" || fail "netlist $netlist has no module $top" no-run
    design="$netlist"
    view=netlist
else
    design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
        || fail "$design_json is unread" no-run
    view=rtl
fi
models=$(ls tb/models/*.sv)

# Simulation
log="$out/$view.log"
rm -f "$log"
tools/simulate.sh "$log" $harness "$seed" "$threads" \
    "$out/cells.v" $models $design tb/four_state/$harness.sv
[ -s "$log" ] || fail "the simulator left no log" no-run

# Verdict
# Errors before the reset has acted are noted and not judged, since every
# assertion of the design sees an unknown reset there.
python3 - "$log" "$view" "$check" <<'PYTHON'
import re
import sys

log, view, check = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(log).read()

judged = re.search(r"^FOUR_STATE judged from (\d+) ps", text, re.M)
counts = re.search(r"^FOUR_STATE core (\d+) unknown of (\d+) samples, ring (\d+) unknown of (\d+) samples", text, re.M)
verdict = re.search(r"^FOUR_STATE (PASS|FAIL)$", text, re.M)
if not (judged and counts and verdict):
    print(f"{check}: the run ended before its verdict; last lines:")
    print("\n".join(text.splitlines()[-10:]))
    print(f"CHECK {check} FAIL no-run")
    sys.exit(1)

start = int(judged.group(1))
early = []
late = []
for match in re.finditer(r"^SIM_ERROR (\d+) (.*)$", text, re.M):
    (late if int(match.group(1)) >= start else early).append(match.group(2))
unknown = int(counts.group(1)) + int(counts.group(3))
samples = int(counts.group(2)) + int(counts.group(4))

if early:
    print(f"{check}: {len(early)} errors before the reset acted at {start} ps are not judged")
for message in late[:5]:
    print(f"{check}: {message}")
print(f"{check}: {view}, {unknown} of {samples} samples with an unknown control output, "
      f"{len(late)} errors after reset")
passed = verdict.group(1) == "PASS" and not late and unknown == 0
print(f"CHECK {check} {'PASS' if passed else 'FAIL'} {unknown}/{samples}")
sys.exit(0 if passed else 1)
PYTHON
