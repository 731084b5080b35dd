# Release 1.4 ECO, step 1: the spare cells join the logic
#
# eco/plan.py gives the edits as eco_net and eco_connect lines. A spare's
# input leaves its tie net only where the plan connects it; the others stay
# tied. Nothing is placed, moved or resized here.

read_db $::env(RESULTS_DIR)/eco_0_start.odb
set block [ord::get_db_block]
set changed [dict create]

proc eco_net {name} {
    global block changed
    if {[$block findNet $name] ne "NULL"} { utl::error ECO 20 "net $name is already in the layout" }
    odb::dbNet_create $block $name
    dict set changed $name new
}

proc eco_connect {inst_name pin net_name} {
    global block changed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error ECO 21 "no instance $inst_name" }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} { utl::error ECO 22 "$inst_name is not placed" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error ECO 23 "$inst_name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { utl::error ECO 24 "no net $net_name" }
    # Spares and their tie nets are kept from repair by dont_touch, which
    # also bars these edits: it is lifted for the edit and set again
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] pins
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $touch
    dict set changed $net_name pins
}

source $::env(ECO_EDITS)

# Cells that the edits leave without a load
set unloaded {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set inputs 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] } else { incr inputs }
    }
    if {$driver ne "" && $inputs == 0 && [llength [$net getBTerms]] == 0} { lappend unloaded $driver }
}

set out [open $::env(RESULTS_DIR)/eco_1_connect.nets w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
set out [open $::env(RESULTS_DIR)/eco_1_connect.unloaded w]
puts $out [join [lsort $unloaded] \n]
close $out
puts "ECO: [dict size $changed] nets with changed pins, [llength $unloaded] cells left without a load"

write_db $::env(RESULTS_DIR)/eco_1_connect.odb
write_def $::env(RESULTS_DIR)/eco_1_connect.def
