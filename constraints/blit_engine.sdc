# Blit engine constraints, in ps and fF

# Mode
# The mode files set it, sign-off names it, and the flow passes its own.
if {![info exists mode]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set mode $::env(SIGNOFF_MODE)
    } elseif {[info exists ::env(BLIT_MODE)]} {
        set mode $::env(BLIT_MODE)
    } else {
        set mode func
    }
}
# Core period
# The layout is built for the 1.2 GHz grade, 832 ps. A grade's mode file may
# set core_period_func first (the 1.0 GHz grade sets 1000); the flow and
# synthesis read the layout's period.
if {![info exists core_period_func]} {
    set core_period_func 832
}
set core_period [expr {$mode eq "shift" ? 10000 : $core_period_func}]
set ring_period [expr {$mode eq "shift" ? 10000 : 5000}]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# scan_en selects shift in every scan flop and opens every clock gate, so each
# mode holds it at its own value. The flow mode leaves it free, so that placement
# and repair see the shift paths (hold) beside the functional ones (setup).
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Boundary electricals
# A timing view of the block leaves the input drivers to the level above,
# which would otherwise find the driver's delay in every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The register files have a typical view only, so their own delays get twice
# the derate of the cells that are characterised at every corner.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -cell_delay -early 0.90 $macro_cells
        set_timing_derate -cell_delay -late 1.10 $macro_cells
    }
}

# Port budgets
# In shift every port gets the same 2000 ps, as the tester drives them all.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set shift [expr {$mode eq "shift"}]

# Span stream, west edge
port_budget $core_clock [expr {$shift ? 2000 : 400}] \
    [get_ports {span_tvalid span_tdata[*] span_tstrb[*] span_tlast}] [get_ports span_tready]

# Compressed input, west edge
port_budget $core_clock [expr {$shift ? 2000 : 450}] \
    [get_ports {cin_tvalid cin_tdata[*] cin_tdest[*] cin_tlast}] [get_ports cin_tready]

# Compressed output, east edge
port_budget $core_clock [expr {$shift ? 2000 : 450}] \
    [get_ports cout_tready] [get_ports {cout_tvalid cout_tdata[*] cout_tdest[*] cout_tlast}]

# Read-return pass-through, north to south
port_budget $core_clock [expr {$shift ? 2000 : 500}] [get_ports rret_in_*] [get_ports rret_out_*]

# Scan ports
# Chains 0 to 15 shift on clk and chain 16 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core_clock [expr {$shift ? 2000 : 500}] \
    [get_ports [concat scan_en $core_scan_in]] [get_ports $core_scan_out]
port_budget $ring_clock [expr {$shift ? 2000 : 500}] [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# Register ring, east edge
port_budget $ring_clock 2000 [get_ports ring_in_*] [get_ports ring_out_*]

# Scan enable in the flow mode
# scan_en switches between shift and capture at the tester's pace, never
# within a functional cycle, so while the flow times both kinds of path at
# once its paths to the scan flops and clock gates of both clocks are
# bounded by the shift period instead of a core cycle or the crossing bound.
if {$mode eq "flow"} {
    set_max_delay 10000 -from [get_ports scan_en]
}

# Resets
# rst_n and ring_rst_n are asserted asynchronously and reach only the clear
# pins of their reset synchronizers, which settle any late release. The bound
# keeps the wire short, and removal is left to the synchronizers. Every
# set_max_delay here is 800 ps, within one core period of either grade.
set max_delay_bound 800
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every path between them ends in a sync_2ff
# chain or in configuration held stable under a four-phase handshake, so a
# bound of less than one core period replaces the cycle relation and hold is
# not checked.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
