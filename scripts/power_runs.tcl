# Parasitics and activity of the power runs, for the power checks

set activity [check_setting CHECK_ACTIVITY /var/cache/blit_checks/power]
set spef [check_setting CHECK_SPEF $results/6_final.spef]
set windows_file [check_setting CHECK_WINDOWS $activity/windows.txt]
set work [check_setting CHECK_WORK $activity]
set scope [check_setting CHECK_SCOPE power_tb/bench/dut]

# Constraints
# Loads and drivers come from the grade's functional constraints. The tree is
# built wherever extracted parasitics exist, so its clocks are propagated there.
if {$spef ne "placement"} {
    set ::clock_tree_built 1
}
set sdc [grade_constraints]
source $sdc

# Core period of the runs
# The activity must have been simulated at the period that the constraints
# give clk, or the clock network and the logic are priced at different rates.
set period_file $activity/period.txt
if {![file readable $period_file]} {
    check_fail $check_name "the period of the runs, $period_file, is missing"
}
set channel [open $period_file]
set simulated_ns [string trim [read $channel]]
close $channel
set constrained_ps [get_property [get_clocks clk] period]
if {![string is double -strict $simulated_ns] || abs($simulated_ns * 1000.0 - $constrained_ps) > 0.5} {
    check_fail $check_name [format "the runs were simulated at a clk period of '%s' ns, and %s gives %.0f ps" \
        $simulated_ns [file tail $sdc] $constrained_ps]
}
puts [format "%s: clk period %.0f ps from %s, runs simulated at %s ns" \
    $check_name $constrained_ps [file tail $sdc] $simulated_ns]

# Parasitics
# "placement" estimates them from the placed cells, for work before routing.
if {$spef eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "$check_name: parasitics estimated from placement"
} elseif {[file readable $spef]} {
    read_spef $spef
} else {
    check_fail $check_name "parasitics $spef are missing"
}

# Windows of the runs
if {![file readable $windows_file]} {
    check_fail $check_name "windows $windows_file are missing"
}
set windows [dict create]
set channel [open $windows_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+) (\d+) (\d+)$} $line -> run start end]} {
        dict set windows $run [list $start $end]
    } elseif {[string trim $line] ne ""} {
        check_fail $check_name "unread line in $windows_file: $line"
    }
}
close $channel

# Activity of one run over its window, with at least 95% of the pins annotated
proc read_run_activity {run} {
    global check_name windows activity work scope
    if {![dict exists $windows $run]} {
        check_fail $check_name "no window for the $run run"
    }
    lassign [dict get $windows $run] start end
    set saif $activity/$run.pins.saif
    if {![file readable $saif]} {
        check_fail $check_name "activity $saif is missing"
    }

    # The recorded time must be the window, to the nanosecond.
    set channel [open $saif]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\(TIMESCALE 1 ps\)} $head] || ![regexp {\(DURATION (\d+)\)} $head -> duration]} {
        check_fail $check_name "no time scale in ps or no duration in $saif"
    }
    if {abs($duration - ($end - $start) * 1000) > 1000} {
        check_fail $check_name "$saif covers [expr {$duration / 1000}] ns, its window [expr {$end - $start}] ns"
    }

    if {[catch {read_saif -scope $scope $saif} message]} {
        check_fail $check_name "activity $saif is unread under $scope: $message"
    }
    set annotation $work/$run.annotation.txt
    report_activity_annotation > $annotation
    set channel [open $annotation]
    set text [read $channel]
    close $channel
    if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
        check_fail $check_name "unread activity annotation of the $run run"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    puts [format "%s: %s run, %d of %d pins with activity (%.1f%%)" \
        $check_name $run $annotated [expr {$annotated + $unannotated}] $coverage]
    if {$coverage < 95.0} {
        check_fail $check_name "the $run run gives the activity of [format %.1f $coverage]% of the pins, under 95%"
    }
    return [list $start $end]
}

# Groups of a power report in W (internal, switching, leakage, total)
proc read_power_groups {run report} {
    global check_name
    set channel [open $report]
    set text [read $channel]
    close $channel
    set number {([-+0-9.eE]+)}
    set groups [dict create]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
            check_fail $check_name "no $group line in the power report of the $run run"
        }
        dict set groups $group [list $internal $switching $leakage $total]
    }
    return $groups
}
