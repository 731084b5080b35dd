# Standard-cell power of the idle and partial runs against the workload

set check_name power_ratio
if {![info exists ::env(CHECK_CORNER)]} { set ::env(CHECK_CORNER) TT }
source [file join [file dirname [info script]] check_design.tcl]

set idle_limit_pct [check_setting CHECK_IDLE_LIMIT_PCT 15]
set partial_limit_pct [check_setting CHECK_PARTIAL_LIMIT_PCT 45]
set full_limit_mw [check_setting CHECK_FULL_LIMIT_MW none]
set full_limit_period_ps [check_setting CHECK_FULL_LIMIT_PERIOD_PS 1000]
set full_limit_corner [check_setting CHECK_FULL_LIMIT_CORNER TT]
source [file join [file dirname [info script]] power_runs.tcl]

# Power of each run
# Spare cells stay in the standard-cell figure. They leak like any cell, and
# their inputs are tied, so they draw no switching power.
set power_mw [dict create]
foreach run {workload partial idle} {
    lassign [read_run_activity $run] start end
    set report $work/$run.power.txt
    report_power -digits 6 > $report
    set groups [dict create]
    dict for {group values} [read_power_groups $run $report] {
        dict set groups $group [lindex $values 3]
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
set failed [expr {$idle_pct > $idle_limit_pct}]
set figure ""

# Full load
# A grade's full-load limit holds at its own clk period and corner only, so a
# limit given for another period fails the check, and at another corner the
# figure is reported, not judged.
if {$full_limit_mw eq "none"} {
    puts [format "%s: full load %.3f mW (no limit at this grade)" $check_name $full]
} else {
    set period_ps [get_property [get_clocks clk] period]
    if {abs($period_ps - $full_limit_period_ps) > 0.5} {
        check_fail $check_name [format "the full-load limit of %s mW holds at a clk period of %s ps, not %.0f ps" \
            $full_limit_mw $full_limit_period_ps $period_ps]
    }
    set full_judged [expr {$corner eq $full_limit_corner}]
    puts [format "%s: full load %.3f mW (limit %s mW at %s ps and %s%s)" $check_name $full $full_limit_mw \
        $full_limit_period_ps $full_limit_corner [expr {$full_judged ? "" : ", not judged here"}]]
    set figure [format "full=%.3fmW," $full]
    if {$full_judged && $full > $full_limit_mw} {
        set failed 1
    }
}

# Idle and partial load
# The partial-load limit has one pipe on a raster op and the other idle, so
# with a single pipe (limit none) there is nothing to hold to it, and the
# raster-op share is a figure.
if {$partial_limit_pct eq "none"} {
    puts [format "%s: idle %.1f%% of full load (limit %s%%), raster op %.1f%% (reported, not judged)" \
        $check_name $idle_pct $idle_limit_pct $partial_pct]
    puts "$check_name: the partial-load limit is defined for two pipes, one on a raster op\
        and the other idle, and has no one-pipe counterpart"
    append figure [format "idle=%.1f%%,raster=%.1f%%" $idle_pct $partial_pct]
} else {
    puts [format "%s: idle %.1f%% of full load (limit %s%%), partial %.1f%% (limit %s%%)" \
        $check_name $idle_pct $idle_limit_pct $partial_pct $partial_limit_pct]
    append figure [format "idle=%.1f%%,partial=%.1f%%" $idle_pct $partial_pct]
    if {$partial_pct > $partial_limit_pct} {
        set failed 1
    }
}
if {$failed} {
    puts "CHECK $check_name FAIL $figure"
    exit 1
}
puts "CHECK $check_name PASS $figure"
exit 0
