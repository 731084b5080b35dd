#!/bin/sh
# Activity of the power runs: power_activity.sh [--netlist FILE] [--design JSON] [--out DIR] [--seed N]

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
design_json=design.json
out=/var/cache/blit_checks/power
seed=1
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --design) design_json=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "power_activity: unknown argument $1"; echo "CHECK power_ratio FAIL no-run"; exit 2 ;;
    esac
done

fail() {
    echo "power_activity: $1"
    echo "CHECK power_ratio FAIL no-run"
    exit 1
}

cd "$root" || fail "no project root"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json") \
    || fail "$design_json is unread"
case $top in
    blit_engine) power_bench=tb/power/power_tb.sv; power_top=power_tb; build=build ;;
    blit_engine_1p) power_bench=tb/one_pipe/power_1p_tb.sv; power_top=power_1p_tb; build=build/1p ;;
    *) fail "no power bench for the top $top of $design_json" ;;
esac
[ -n "$netlist" ] || netlist=${CHECK_RESULTS:-$build/orfs/results/asap7/$top/base}/6_final.v
[ -s "$netlist" ] || fail "netlist $netlist is missing"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.saif "$out/windows.txt" "$out/period.txt"
python3 scripts/cell_models.py --stdcell "$stdcell" --out "$out/cells.v" > /dev/null \
    || fail "no cell models from $stdcell"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json") \
    || fail "$design_json is unread"
cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design_json") \
    || fail "$design_json names no case folder"
[ -s "$power_bench" ] || fail "the power bench $power_bench is missing"
grep -Eq "^module $top[[:space:]]*\(" "$netlist" || fail "netlist $netlist has no module $top"
sources="$out/cells.v $(ls tb/models/*.sv) $netlist $bench $power_bench"

# Core period
# Every run takes the period of the description's first clock, which must be
# clk, as the sign-off command's bench runs do. The bench's own default is the
# 1.0 GHz grade's.
period=$(python3 -c '
import json, sys
clock = json.load(open(sys.argv[1]))["clocks"][0]
period = float(clock["period_ns"])
if clock["port"] != "clk" or not period > 0:
    sys.exit(1)
print(period)' "$design_json" 2> /dev/null) \
    || fail "$design_json gives no period_ns for clk as its first clock"
echo "$period" > "$out/period.txt"

# Full runs
# Each run is simulated twice with the same seed and random start: here in
# full, for the bench's verdict and the window that it prints, and below
# stopped at the window's end with activity recorded from its start. The
# three runs go side by side on one thread each.
export SIM_RANDOM_START=1
for run in workload partial idle; do
    tools/simulate.sh "$out/$run.full.log" $power_top "$seed" 1 $sources +test=$run +cases=$cases +period_ns=$period &
done
wait

# Windows from the full runs
for run in workload partial idle; do
    case $run in
        workload) figure=load ;;
        *) figure=$run ;;
    esac
    log="$out/$run.full.log"
    grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log" \
        || fail "the $run run does not pass on $netlist (see $log)"
    start=$(sed -n "s/^FIGURE ${figure}_start_ns \([0-9]*\)$/\1/p" "$log")
    end=$(sed -n "s/^FIGURE ${figure}_end_ns \([0-9]*\)$/\1/p" "$log")
    [ -n "$start" ] && [ -n "$end" ] && [ "$end" -gt "$start" ] \
        || fail "the $run run prints no window (${figure}_start_ns, ${figure}_end_ns)"
    echo "$run $start $end" >> "$out/windows.txt"
done

# Activity runs
export SIM_ACTIVITY_SCOPE=$power_top.bench.dut
while read -r run start end; do
    SIM_ACTIVITY="$out/$run.saif" SIM_ACTIVITY_FROM_PS=$((start * 1000)) \
        tools/simulate.sh "$out/$run.activity.log" $power_top "$seed" 1 $sources +test=$run +cases=$cases \
        +period_ns=$period +window_end_ns=$end &
done < "$out/windows.txt"
wait

while read -r run start end; do
    grep -q "^POWER window ends at $end ns" "$out/$run.activity.log" \
        || fail "the $run activity run did not reach its window's end (see $out/$run.activity.log)"
    [ -s "$out/$run.saif" ] || fail "the $run activity run wrote no SAIF"
    python3 scripts/saif_pins.py --saif "$out/$run.saif" --netlist "$netlist" \
        --scope $power_top/bench/dut --out "$out/$run.pins.saif" || fail "no pin activity for the $run run"
    echo "power_activity: $run from $start to $end ns at a clk period of $period ns in $out/$run.pins.saif"
done < "$out/windows.txt"
