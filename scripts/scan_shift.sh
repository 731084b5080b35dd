#!/bin/sh
# Scan shift through every chain: scan_shift.sh [--netlist FILE] [--report LOG] [--design JSON] [--out DIR] [--seed N]
# Record of a failing run: see the section on the scan shift check in the run record of the own checks.

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
report=""
design_json=design.json
out=/var/cache/blit_checks/scan_shift
seed=1
threads=${THREADS:-4}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --design) design_json=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "scan_shift: unknown argument $1"; echo "CHECK scan_shift FAIL no-run"; exit 2 ;;
    esac
done

fail() {
    echo "scan_shift: $1"
    echo "CHECK scan_shift FAIL no-run"
    exit 1
}

cd "$root" || fail "no project root"
mkdir -p "$out" || fail "cannot make $out"

# Harness of the top
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json") \
    || fail "$design_json is unread"
case $top in
    blit_engine) harness=scan_shift_tb; build=build ;;
    blit_engine_1p) harness=scan_shift_1p_tb; build=build/1p ;;
    *) fail "no scan shift harness for the top $top of $design_json" ;;
esac
[ -n "$netlist" ] || netlist=${CHECK_RESULTS:-$build/orfs/results/asap7/$top/base}/6_final.v
[ -n "$report" ] || report=${CHECK_LOGS:-$build/orfs/logs/asap7/$top/base}/4_1_cts.log
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$report" ] || fail "stitching report $report is missing"
grep -Eq "^module $top[[:space:]]*\(" "$netlist" || fail "netlist $netlist has no module $top"

# Chain lengths from the stitching report
# Spare flops are on no chain, so they never appear here. The netlist holds
# them with every input tied low, and they take no part in the shift.
lengths=$(sed -n 's/^Scan chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1_length=\2/p' "$report")
[ "$(echo "$lengths" | wc -l)" -eq 17 ] || fail "the stitching report names $(echo "$lengths" | grep -c .) chains, not 17"
echo "$lengths" > "$out/lengths.txt"

# Simulation
python3 scripts/cell_models.py --stdcell "$stdcell" --out "$out/cells.v" > /dev/null \
    || fail "no cell models from $stdcell"
log="$out/shift.log"
rm -f "$log"
tools/simulate.sh "$log" $harness "$seed" "$threads" \
    "$out/cells.v" tb/models/*.sv "$netlist" tb/scan/$harness.sv $lengths
[ -s "$log" ] || fail "the simulator left no log"

# Verdict
python3 - "$log" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
chains = re.findall(r"^SCAN chain (\d+) length (\d+) (PASS|FAIL)(.*)$", text, re.M)
errors = re.findall(r"^SIM_ERROR \d+ (.*)$", text, re.M)
for message in errors[:10]:
    print(f"scan_shift: {message}")
if not re.search(r"^SCAN done 17 chains", text, re.M) or len(chains) != 17:
    print("scan_shift: the run ended before every chain was judged; last lines:")
    print("\n".join(text.splitlines()[-10:]))
    print("CHECK scan_shift FAIL no-run")
    sys.exit(1)

passed = [chain for chain in chains if chain[2] == "PASS"]
inverted = [chain for chain in passed if "inverted" in chain[3]]
flops = sum(int(chain[1]) for chain in chains)
print(f"scan_shift: {len(passed)} of 17 chains return their pattern, {len(inverted)} inverted, {flops} flops")
ok = len(passed) == 17 and not errors
print(f"CHECK scan_shift {'PASS' if ok else 'FAIL'} {len(passed)}/17")
sys.exit(0 if ok else 1)
PYTHON
