#!/bin/sh
# Equivalence of a placed netlist with the RTL, in functional mode
# Usage: equivalence.sh WORK_DIR NETLIST HINTS_DIR RTL_FILES..
# The reference and the netlist both lack scan_out, which only the layout
# drives, and scan_en is held low. Two clocks need control_rule off, so
# glitches and crossings are left to the crossing check of sign-off. The
# synthesis hints guide the search, and both resets are held for the six
# edges that the reset synchronizers and their release stages take.
set -e
work=$1
netlist=$2
hints=$3
shift 3

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/placed.v"
cp -r "$hints" "$work/in/hints"

lib_args=""
lib_list=""
for lib in $SYNTH_LIBS; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

gatesyn ref --top blit_engine $lib_args --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'blit_engine'
verilog_design2_top: 'blit_engine'
liberty_files: [$lib_list]
mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 6
clock_gates: as_enables
hints: ['in/hints']
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'equivalence.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
grep -i 'verdict' equivalence.log | tail -1
exit $status
