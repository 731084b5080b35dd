# Global routing capacity by layer

# M2 carries the cell pins and their vias, so it keeps half of its tracks in
# reserve, and M3 keeps 30% for the short local wires. The pipes cross the
# read-return channel from west to east, so the horizontal M4 and M6 keep
# less in reserve than the vertical M5 and M7, whose straps are drawn as
# blockages already.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair on the global route
# The stock step repairs setup and hold in one call, which would open the
# delay cells to setup repair. Its helper is replaced here, so setup repair
# runs with them barred and the hold repair of flow/ports.tcl follows.
source [file join [file dirname [info script]] ports.tcl]
proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    source $::env(BLIT_SDC)
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
    repair_hold
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_input_hold
}
