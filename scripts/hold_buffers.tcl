# Hold buffers of a layout by the path that they delay, with area and power

set check_name hold_buffers
if {![info exists ::env(CHECK_CORNER)]} { set ::env(CHECK_CORNER) TT }
source [file join [file dirname [info script]] check_design.tcl]

set prefix [check_setting CHECK_HOLD_PREFIX hold]
set activity [check_setting CHECK_ACTIVITY ""]
set spef [check_setting CHECK_SPEF $results/6_final.spef]

proc hold_buffer {inst} {
    string match "${::prefix}*" [$inst getName]
}

# Buffers, inverters and the gates of the scan outputs pass a path on
proc passes {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Ends of a buffer, through buffers, as "instance/pin" or "port:name"
proc ends_of {inst} {
    set ends {}
    set pending [list [[output_of $inst] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName] ""]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[passes $load]} {
                lappend pending [[output_of $load] getNet]
            } else {
                lappend ends [list $load [[$iterm getMTerm] getName] [[$load getMaster] getName]]
            }
        }
    }
    return $ends
}

# Start of a buffer, through buffers: an output pin or an input port
proc start_of {inst} {
    set net [[input_of $inst] getNet]
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName] ""] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none "" ""] }
        set source [$driver getInst]
        if {![passes $source]} {
            return [list $source [[$driver getMTerm] getName] [[$source getMaster] getName]]
        }
        set net [[input_of $source] getNet]
    }
}

# Classes
# A buffer counts once, by the first class that one of its ends matches:
# shift (scan input fed by a scan flop), regfile (register file pin), port
# (from an input port or to an output port), functional (flop data pin),
# enable (clock gate) and other (a pin inside a logic cone).
set classes {shift regfile port functional enable other}
foreach class $classes {
    set members($class) {}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    lassign [start_of $inst] source source_pin source_master
    set class other
    set kinds {}
    foreach end [ends_of $inst] {
        lassign $end load pin master
        if {$load eq "port"} {
            lappend kinds port
        } elseif {[[$load getMaster] isBlock]} {
            lappend kinds regfile
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend kinds [expr {$source eq "port" ? "port" : "shift"}]
        } elseif {[string match ICG* $master]} {
            lappend kinds enable
        } elseif {[[$load getMaster] isSequential] && $pin eq "D"} {
            lappend kinds [expr {$source eq "port" ? "port" : "functional"}]
        } else {
            lappend kinds [expr {$source eq "port" ? "port" : "other"}]
        }
    }
    foreach class $classes {
        if {$class in $kinds} break
    }
    lappend members($class) $inst
}

# Area and, with activity, power
if {$activity ne ""} {
    set ::clock_tree_built 1
    source [grade_constraints]
    if {![file readable $spef]} {
        check_fail $check_name "parasitics $spef are missing"
    }
    read_spef $spef
    if {![file readable $activity]} {
        check_fail $check_name "activity $activity is missing"
    }
    set scope [check_setting CHECK_SCOPE power_tb/bench/dut]
    if {[catch {read_saif -scope $scope $activity} message]} {
        check_fail $check_name "activity $activity is unread under $scope: $message"
    }
}

set total_count 0
set total_area 0.0
set total_power 0.0
puts [format "%-12s %7s %11s %11s" class count "area (um2)" "power (uW)"]
foreach class $classes {
    set area 0.0
    foreach inst $members($class) {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set power ""
    if {$activity ne "" && [llength $members($class)]} {
        set names [lmap inst $members($class) { $inst getName }]
        set report_file [file join [check_setting CHECK_WORK /tmp] hold_buffers_$class.json]
        report_power -instances [get_cells $names] -format json -digits 9 > $report_file
        set channel [open $report_file]
        set report [read $channel]
        close $channel
        set power 0.0
        foreach value [regexp -all -inline {"total"\s*:\s*([-+0-9.eE]+)} $report] {
            if {[string is double -strict $value]} {
                set power [expr {$power + $value}]
            }
        }
        set total_power [expr {$total_power + $power}]
        set power [format %.2f [expr {1e6 * $power}]]
    }
    incr total_count [llength $members($class)]
    set total_area [expr {$total_area + $area}]
    puts [format "%-12s %7d %11.2f %11s" $class [llength $members($class)] $area $power]
}
puts [format "%-12s %7d %11.2f %11s" total $total_count $total_area \
    [expr {$activity eq "" ? "" : [format %.2f [expr {1e6 * $total_power}]]}]]
if {$total_count == 0} {
    check_fail $check_name "no instance named ${prefix}* in $check_def"
}
