# Standard-cell power of the idle and partial runs against the workload

set check_name power_ratio
if {![info exists ::env(CHECK_CORNER)]} { set ::env(CHECK_CORNER) TT }
source [file join [file dirname [info script]] check_design.tcl]

set idle_limit_pct [check_setting CHECK_IDLE_LIMIT_PCT 15]
set partial_limit_pct [check_setting CHECK_PARTIAL_LIMIT_PCT 45]
set activity [check_setting CHECK_ACTIVITY /var/cache/blit_checks/power]
set spef [check_setting CHECK_SPEF $results/6_final.spef]
set windows_file [check_setting CHECK_WINDOWS $activity/windows.txt]
set work [check_setting CHECK_WORK $activity]
set scope power_tb/bench/dut

# Constraints
# Loads and drivers come from the functional constraints. The tree is built
# wherever extracted parasitics exist, so its clocks are propagated there.
if {$spef ne "placement"} {
    set ::clock_tree_built 1
}
source constraints/blit_engine.func.sdc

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

# Power of each run
set power_mw [dict create]
foreach run {workload partial idle} {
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

    read_saif -scope $scope $saif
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

    # Groups of the report, in W: internal, switching, leakage, total
    set report $work/$run.power.txt
    report_power -digits 6 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set number {([-+0-9.eE]+)}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
            check_fail $check_name "no $group line in the power report of the $run run"
        }
        dict set groups $group $total
    }
    set cells_mw [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
    dict set power_mw $run $cells_mw
    puts [format "%s: %s run from %d to %d ns, standard cells %.3f mW (clock %.3f, sequential %.3f, combinational %.3f), register files %.3f mW left out" \
        $check_name $run $start $end $cells_mw [expr {1000.0 * [dict get $groups Clock]}] \
        [expr {1000.0 * [dict get $groups Sequential]}] [expr {1000.0 * [dict get $groups Combinational]}] \
        [expr {1000.0 * [dict get $groups Macro]}]]
}

# Ratios
set full [dict get $power_mw workload]
if {$full <= 0.0} {
    check_fail $check_name "the workload run draws no power"
}
set idle_pct [expr {100.0 * [dict get $power_mw idle] / $full}]
set partial_pct [expr {100.0 * [dict get $power_mw partial] / $full}]
puts [format "%s: idle %.1f%% of full load (limit %s%%), partial %.1f%% (limit %s%%)" \
    $check_name $idle_pct $idle_limit_pct $partial_pct $partial_limit_pct]
set figure [format "idle=%.1f%%,partial=%.1f%%" $idle_pct $partial_pct]
if {$idle_pct > $idle_limit_pct || $partial_pct > $partial_limit_pct} {
    puts "CHECK $check_name FAIL $figure"
    exit 1
}
puts "CHECK $check_name PASS $figure"
exit 0
