# Cells around the worst static drop of one supply, with their workload power
#
# Reads the per-instance voltages that sign-off's drop analysis writes
# (DROP_VOLTAGES, its NET.voltage.csv) and reports the power of the cells
# within DROP_REACH um of the worst point, the largest of them, and the same
# row band cut into stretches of DROP_STRETCH um, so that a point that draws
# more than its row shows. An analysis for the run records, not a check.

set check_name drop_point
set ::env(CHECK_CORNER) TT
source [file join [file dirname [info script]] check_design.tcl]
source [file join [file dirname [info script]] power_runs.tcl]

set voltages [check_setting DROP_VOLTAGES ""]
set reach [check_setting DROP_REACH 10]
set stretch [check_setting DROP_STRETCH 20]
if {![file readable $voltages]} {
    check_fail $check_name "voltages $voltages are missing"
}
read_run_activity workload

# Worst point
# VDD's worst is its lowest voltage and VSS's its highest.
set ground [string match *VSS* [file tail $voltages]]
set channel [open $voltages]
gets $channel header
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    check_fail $check_name "unknown header in $voltages: $header"
}
set worst ""
set lines 0
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        check_fail $check_name "unread line in $voltages: $line"
    }
    lassign $fields instance terminal layer x y voltage
    incr lines
    if {$worst eq "" || ($ground ? $voltage > [lindex $worst 3] : $voltage < [lindex $worst 3])} {
        set worst [list $instance $x $y $voltage]
    }
}
close $channel
if {$worst eq ""} {
    check_fail $check_name "no voltages in $voltages"
}
lassign $worst worst_instance worst_x worst_y worst_voltage
puts [format "%s: worst of %d terminals at %s (%.1f, %.1f) um, %.4f V" \
    $check_name $lines $worst_instance $worst_x $worst_y $worst_voltage]

# Power of every cell with a function
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centres [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$inst getName]]} continue
    if {[string match TAPCELL* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set centres [string map {\\ {}} [$inst getName]] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$master getName] [$inst getName]]
}
set band {}
set near {}
set row_height 0.27
foreach {name entry} $centres {
    lassign $entry x y master odb_name
    if {abs($y - $worst_y) <= $row_height} { lappend band $odb_name }
    if {abs($x - $worst_x) <= $reach && abs($y - $worst_y) <= $reach} { lappend near $odb_name }
}

proc instance_power {names} {
    # Total power of each named instance, in watts
    set power [dict create]
    if {![llength $names]} { return $power }
    with_output_to_variable text { report_power -instances [get_cells $names] -digits 9 }
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line \
                -> internal switching leakage total name]} {
            dict set power [string map {\\ {}} $name] $total
        }
    }
    return $power
}

# Cells near the point
set near_power [instance_power $near]
if {[dict size $near_power] != [llength $near]} {
    check_fail $check_name "report_power gave [dict size $near_power] of [llength $near] cells near the point"
}
set total 0.0
foreach value [dict values $near_power] { set total [expr {$total + $value}] }
puts [format "%s: %d cells within %s um draw %.3f mW" $check_name [llength $near] $reach [expr {1000 * $total}]]
set ranked [lsort -real -decreasing -stride 2 -index 1 $near_power]
foreach {name value} [lrange $ranked 0 19] {
    lassign [dict get $centres $name] x y master
    puts [format "    %-60s %-24s (%6.1f, %6.1f) %7.1f uW" $name $master $x $y [expr {1e6 * $value}]]
}

# The row band in stretches
set band_power [instance_power $band]
set stretches [dict create]
foreach {name value} $band_power {
    set index [expr {int([lindex [dict get $centres $name] 0] / $stretch)}]
    set sum [expr {[dict exists $stretches $index] ? [dict get $stretches $index] : 0.0}]
    dict set stretches $index [expr {$sum + $value}]
}
puts "$check_name: the row band at y = $worst_y um in stretches of $stretch um"
foreach index [lsort -integer [dict keys $stretches]] {
    puts [format "    x %5.0f to %5.0f um  %.3f mW" [expr {$index * $stretch}] [expr {($index + 1) * $stretch}] \
        [expr {1000 * [dict get $stretches $index]}]]
}
exit 0
