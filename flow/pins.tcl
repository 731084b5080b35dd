# Signal pins from the committed pin plan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Plan rows
if {[info exists ::env(BLIT_PIN_PLAN)] && $::env(BLIT_PIN_PLAN) ne ""} {
    set plan_path $::env(BLIT_PIN_PLAN)
} else {
    set plan_path [file join [file dirname [file normalize [info script]]] pin_plan.csv]
}
if {![file readable $plan_path]} {
    utl::error FLW 950 "pin plan $plan_path cannot be read"
}
set plan_file [open $plan_path]
set plan {}
set line_number 0
while {[gets $plan_file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match "port,*" $line]} {
        continue
    }
    set fields [split $line ,]
    set numbers [lrange $fields 2 5]
    if {[llength $fields] != 7 || [llength [lsearch -all -not -regexp $numbers {^[0-9]+(\.[0-9]+)?$}]]} {
        utl::error FLW 951 "pin plan line $line_number cannot be read: $line"
    }
    set name [lindex $fields 0]
    if {[dict exists $plan $name]} {
        utl::error FLW 952 "pin plan names $name twice"
    }
    dict set plan $name [lrange $fields 1 5]
}
close $plan_file

# Ports against rows
set ports {}
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    dict set ports $name 1
    if {![dict exists $plan $name]} {
        lappend unplanned $name
    }
}
if {$unplanned ne ""} {
    utl::error FLW 953 "[llength $unplanned] ports have no row in the pin plan, such as [join [lrange $unplanned 0 4] ", "]"
}
set strangers {}
foreach name [dict keys $plan] {
    if {![dict exists $ports $name]} {
        lappend strangers $name
    }
}
if {$strangers ne ""} {
    utl::error FLW 954 "[llength $strangers] pin plan rows name no port, such as [join [lrange $strangers 0 4] ", "]"
}

# Placement
# place_pin centres its shape on a whole database unit, so a pin of odd size
# (the 69 nm depth of the M6 and M7 pins) comes out one unit deeper than the
# plan and, on the east and north edges, past the die. Such pins are drawn
# again from the plan's rectangle.
set redrawn 0
dict for {name row} $plan {
    lassign $row layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]

    set width_units [expr {round($width * $dbu)}]
    set height_units [expr {round($height * $dbu)}]
    set x_twice [expr {round(2 * $x * $dbu)}]
    set y_twice [expr {round(2 * $y * $dbu)}]
    if {($x_twice - $width_units) % 2 || ($y_twice - $height_units) % 2} {
        utl::error FLW 955 "pin plan row of $name has its centre off the half unit of its size"
    }
    set planned [list $layer [expr {($x_twice - $width_units) / 2}] [expr {($y_twice - $height_units) / 2}] \
        [expr {($x_twice + $width_units) / 2}] [expr {($y_twice + $height_units) / 2}]]

    set bterm [$block findBTerm $name]
    set bpins [$bterm getBPins]
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength $bpins] == 1 && [llength $boxes] == 1 && $placed eq $planned} {
        continue
    }
    foreach bpin $bpins {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lrange $planned 1 end]
    $bpin setPlacementStatus FIRM
    incr redrawn
}
utl::info FLW 956 "[dict size $plan] pins placed from [file tail $plan_path], $redrawn of them redrawn at odd size"
