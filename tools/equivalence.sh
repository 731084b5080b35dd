#!/bin/sh
# Equivalence of the placed netlist with the RTL, in functional mode
# Usage: equivalence.sh WORK_DIR SYNTH_NETLIST PLACED_NETLIST HINTS_DIR RTL_FILES..
# The top is EQUIVALENCE_TOP, blit_engine unless set.
# The proof runs in two steps: the synthesized netlist against the RTL, guided
# by the synthesis hints, and the placed netlist against the synthesized one,
# register by register. All designs lack scan_out, which only the layout
# drives, and scan_en is held low. Two clocks need control_rule off, so
# glitches and crossings are left to the crossing check of sign-off.
set -e
work=$1
synth=$2
placed=$3
hints=$4
shift 4
top=${EQUIVALENCE_TOP:-blit_engine}

rm -rf "$work"
mkdir -p "$work/in"
cp "$synth" "$work/in/synth.v"
cp "$placed" "$work/in/placed.v"
cp -r "$hints" "$work/in/hints"

lib_args=""
lib_list=""
for lib in $SYNTH_LIBS; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

gatesyn ref --top "$top" $lib_args --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1

common="verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: ${THREADS:-8}
budget_wall_s: 1800"

# Synthesis against the RTL
# The reference holds x where the RTL reads past the end of an array, so an
# x there lets the netlist take any value. Both resets are held for the six
# edges that the reset synchronizers and their release stages take.
cat > "$work/synthesis.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synth.v', 'in/reference.v.boxes']
$common
mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 6
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
hints: ['in/hints']
report_json: 'synthesis.json'
JOB

# Layout against synthesis
cat > "$work/layout.yaml" <<JOB
input_paths: ['in/synth.v', 'in/placed.v']
$common
registers: paired
report_json: 'layout.json'
JOB

cd "$work"
for job in synthesis layout; do
    status=0
    eqcheck --config $job.yaml > $job.log 2>&1 || status=$?
    echo "$job: $(grep -i 'verdict' $job.log | tail -1)"
    [ $status -eq 0 ] || exit $status
done
