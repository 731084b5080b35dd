# Synthesis of the blit engine with gatesyn at the slow corner
# Words: output folder, SDC, then the RTL files. Libraries come from SYNTH_LIBS,
# standard cells first and the register-file views last, and the top from
# SYNTH_TOP (blit_engine unless set).

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl [lrange $argv 2 end]
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "blit_engine"}]
file mkdir $out

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Libraries
read_liberty $::env(SYNTH_LIBS)

# Cells without a scan twin, and the platform's narrow cells. The slow flops
# DFFHQx4 and DFFLQx4 have no SDFH counterpart, so the scan swap could not
# replace them. The RVT library is read for its clock gate alone.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFF*_ASAP7_75t_R
}

# Design
read_rtl -top $top $rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# One gate serves up to 128 bits of an enable. Left to the gate's drive, gatesyn
# split every enable into gates of six flops, and the layout then put a
# buffer below each of the 4,765 gates. At 256 bits it kept multiplexers on
# 182 bits whose enables it judged late.
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 128

# Constraints
set ::env(BLIT_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/paths.rpt
write_netlist -flat $out/$top.v
