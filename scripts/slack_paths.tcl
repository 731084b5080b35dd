# Setup or hold slack of every endpoint below a bound, one path each, for slack_breakdown.py

set check_name slack_paths
source [file join [file dirname [info script]] check_design.tcl]
set spef [check_setting CHECK_SPEF placement]
set sdc [check_setting CHECK_SDC constraints/blit_engine_1g2.func.sdc]
set out [check_setting SLACK_FILE build/slack_paths.txt]
set bound [check_setting SLACK_BOUND 60]
set delay [check_setting SLACK_DELAY max]

# Constraints and parasitics
# Before the tree the clocks stay ideal and the wires are estimated from the
# placement; a routed layout has its tree and its extracted parasitics.
if {$spef ne "placement"} {
    set ::clock_tree_built 1
}
source $sdc
if {$spef eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} elseif {[file readable $spef]} {
    read_spef $spef
} else {
    check_fail $check_name "parasitics $spef are missing"
}

# One line for each endpoint: slack, startpoint, endpoint, logic depth
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $bound]
set channel [open $out w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set depth [llength [get_property $path points]]
    puts $channel [format "%.1f %s %s %d" [get_property $path slack] $start $end $depth]
}
close $channel
puts "$check_name: [llength $paths] endpoints below $bound ps in $out"
report_worst_slack -$delay -digits 1
report_tns -$delay -digits 1
