# Clock insertion delay and skew at the port registers, one corner a run

set check_name port_clock
source [file join [file dirname [info script]] check_design.tcl]
set corner_name [dict get {SS slow FF fast TT typical} $corner]
set check_name port_clock_$corner_name
set spef [check_setting CHECK_SPEF $results/6_final.spef]

# Constraints with the tree's clocks propagated
set ::clock_tree_built 1
set sdc [grade_constraints]
source $sdc
puts [format "%s: clk period %.0f ps from %s" $check_name [get_property [get_clocks clk] period] [file tail $sdc]]

# Parasitics
if {$spef eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "$check_name: parasitics estimated from placement"
} elseif {[file readable $spef]} {
    read_spef $spef
} else {
    check_fail $check_name "parasitics $spef are missing"
}

# A built tree
# Before clock tree synthesis a clock port drives its gates and registers
# directly, and the figures below would describe no tree at all.
foreach clock_port {clk ring_clk} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_port]] -filter "direction == input"]]
    if {$loads > 32} {
        check_fail $check_name "$clock_port drives $loads pins directly, so no clock tree is built"
    }
}

# Interfaces and their registers
# A register faces an interface where a path runs from one of its input
# ports to the register, or from the register to one of its output ports.
set groups {
    span {span_*}
    cin {cin_*}
    cout {cout_*}
    rret {rret_*}
    ring {ring_in_* ring_out_*}
}
set clocks {span clk cin clk cout clk rret clk ring ring_clk}

# Cells by kind, from their timing views
proc cell_kind {inst} {
    global kind_of_master
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists kind_of_master($name)]} {
        set library_cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            set kind_of_master($name) macro
        } elseif {[string match ICG* $name]} {
            set kind_of_master($name) gate
        } elseif {[llength $library_cell] && [get_property [lindex $library_cell 0] is_sequential]} {
            set kind_of_master($name) register
        } else {
            set kind_of_master($name) logic
        }
    }
    return $kind_of_master($name)
}

# Registers reached from nets through logic, forward to loads or back to drivers
proc registers_from {nets direction} {
    set registers {}
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                switch [cell_kind $inst] {
                    register { lappend registers $inst }
                    logic {
                        foreach other [$inst getITerms] {
                            set other_net [$other getNet]
                            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} continue
                            if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                                lappend next $other_net
                            }
                        }
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $registers
}

# Insertion delay of a register, midway between early and late, in ps
proc insertion_ps {inst} {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} { return "" }
    set clock_pin [sta::db_to_sta_pin $clock_iterm]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} { return "" }
    expr {1e12 * ([sta::time_ui_sta $late] + [sta::time_ui_sta $early]) / 2.0}
}

set worst_ps 0.0
dict for {group patterns} $groups {
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
            if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
        }
    }
    set registers [lsort -unique [concat [registers_from $inputs forward] [registers_from $outputs backward]]]
    if {![llength $registers]} {
        check_fail $check_name "no registers face the $group ports ($patterns)"
    }

    set clock [dict get $clocks $group]
    set mean_ps [expr {1e12 * [sta::time_ui_sta [mean_clock_arrival $clock]]}]
    set times {}
    foreach register $registers {
        set time [insertion_ps $register]
        if {$time eq ""} {
            check_fail $check_name "no clock arrival at [$register getName]"
        }
        lappend times $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {max($high - $mean_ps, $mean_ps - $low)}]
    set worst_ps [expr {max($worst_ps, $skew)}]
    puts [format "%s: %-4s %4d registers on %-8s insertion %6.1f to %6.1f ps, spread %5.1f ps, skew against the mean of %6.1f ps %5.1f ps" \
        $check_name $group [llength $registers] $clock $low $high [expr {$high - $low}] $mean_ps $skew]
}

# The bound on this skew is judged by sign-off's clock check, so this run
# fails only where it cannot measure.
puts [format "CHECK %s PASS %.1fps" $check_name $worst_ps]
exit 0
