# Timing of the routed block by clock and interface, one mode and corner a session

set check_name handoff_timing
source [file join [file dirname [info script]] check_design.tcl]
set mode [check_setting REPORT_MODE func]
set report [check_setting REPORT_FILE build/reports/timing_${mode}_$corner.rpt]
set spef [check_setting CHECK_SPEF $results/6_final.spef]
set paths_per_group [check_setting REPORT_PATHS 3]

# Constraints, then parasitics
# The loads of the constraints are read first, since a load set after the
# SPEF is timed without it.
# The functional mode is the grade's, and shift is the same for both.
set ::clock_tree_built 1
if {$mode eq "func"} {
    source [grade_constraints]
} else {
    source constraints/blit_engine.$mode.sdc
}
if {![file readable $spef]} {
    check_fail $check_name "parasitics $spef are missing"
}
read_spef $spef

# Groups of paths
# Each is a clock, by the paths that it captures, or the ports of one
# interface, by the paths that start or end at them.
set groups {
    clk           -to   clock  clk
    ring_clk      -to   clock  ring_clk
    span_in       -from port   {span_tvalid span_tdata[*] span_tstrb[*] span_tlast}
    span_out      -to   port   span_tready
    cin_in        -from port   {cin_tvalid cin_tdata[*] cin_tdest[*] cin_tlast}
    cin_out       -to   port   cin_tready
    cout_in       -from port   cout_tready
    cout_out      -to   port   {cout_tvalid cout_tdata[*] cout_tdest[*] cout_tlast}
    rret_in       -from port   {rret_in_data[*] rret_in_side[*]}
    rret_out      -to   port   {rret_out_data[*] rret_out_side[*]}
    ring_in       -from port   {ring_in_valid ring_in_cmd[*] ring_in_hop[*] ring_in_addr[*] ring_in_data[*]}
    ring_out      -to   port   {ring_out_valid ring_out_cmd[*] ring_out_hop[*] ring_out_addr[*] ring_out_data[*]}
    reset         -from port   {rst_n ring_rst_n}
    scan_in       -from port   {scan_en scan_in[*]}
    scan_out      -to   port   {scan_out[*]}
}

# Slack of the worst path of a group, or "none" where it has no path
# The paths come one for each path group (the clock, path delay or
# asynchronous), so the worst is the least of them.
proc worst_slack {side direction objects} {
    set paths [find_timing_paths -path_delay $side $direction $objects -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return none
    }
    set slacks [lmap path $paths { get_property $path slack }]
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set channel [open $report w]
puts $channel "[$block getName], mode $mode, corner $corner, routed layout [file tail $check_def] with [file tail $spef]"
puts $channel [format "clk period %.0f ps, ring_clk period %.0f ps" \
    [get_property [get_clocks clk] period] [get_property [get_clocks ring_clk] period]]
close $channel
report_parasitic_annotation -report_unannotated >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report

foreach {name direction kind names} $groups {
    if {$kind eq "clock"} {
        set objects [get_clocks $names]
    } else {
        set objects [get_ports $names]
    }
    if {![llength $objects]} {
        check_fail $check_name "the group $name matches nothing"
    }
    foreach {side check} {max setup min hold} {
        set slack [worst_slack $side $direction $objects]
        puts [format "SLACK %-5s %-2s %-9s %-5s %s" $mode $corner $name $check $slack]
        set channel [open $report a]
        puts $channel "\n$name, $check: worst slack $slack ps"
        close $channel
        if {$slack ne "none"} {
            report_checks -path_delay $side $direction $objects -group_path_count $paths_per_group \
                -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
        }
    }
}
puts "CHECK $check_name PASS $mode/$corner"
