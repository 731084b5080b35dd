# Hold paths through the hold buffers of one class, for the reading of their cause
# Writes the fast corner's shortest path to each data pin that such a buffer feeds.

set check_name hold_cause
if {![info exists ::env(CHECK_CORNER)]} { set ::env(CHECK_CORNER) FF }
source [file join [file dirname [info script]] check_design.tcl]
set spef [check_setting CHECK_SPEF $results/6_final.spef]
set prefix [check_setting CHECK_HOLD_PREFIX hold]
set report [check_setting HOLD_CAUSE_REPORT /tmp/hold_cause.rpt]

set ::clock_tree_built 1
source [grade_constraints]
if {![file readable $spef]} {
    check_fail $check_name "parasitics $spef are missing"
}
read_spef $spef

# Data pins of flops behind each hold buffer, through buffers
proc data_ends {inst} {
    set ends {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} { lappend pending [$out getNet] }
                }
            } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend ends "[$load getName]/D"
            }
        }
    }
    return $ends
}

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} continue
    foreach pin [data_ends $inst] { dict set pins $pin 1 }
}
if {![dict size $pins]} {
    check_fail $check_name "no flop data pin behind a hold buffer"
}
set channel [open $report w]
close $channel
foreach pin [dict keys $pins] {
    report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -digits 2 >> $report
}
puts "CHECK $check_name PASS [dict size $pins] data pins"
