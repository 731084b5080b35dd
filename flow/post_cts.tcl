# Register files onto the tree, then timing repair

source [file join [file dirname [info script]] ports.tcl]

proc leaf_nets {root} {
    # Nets below root through buffers and an even number of inverters that
    # clock at least one flop, each with its driver
    set leaves {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        set driver ""
        set has_flop 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set name [$master getName]
            if {[regexp {^(BUF|INV|CKINV)} $name]} {
                set output [[$iterm getInst] findITerm Y]
                set next_inverted [expr {$inverted ^ [regexp {INV} $name]}]
                lappend pending [list [$output getNet] $next_inverted]
            } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
                set has_flop 1
            }
        }
        if {$has_flop && !$inverted && $driver ne ""} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Register file clocks
# A register file clock pin loads 25 fF, as much as fifty flops, so each
# register file gets a buffer of its own. A register file holds its inputs
# for 50 ps after its clock, and hung at the depth of its flops it was clocked
# 35 ps after them, which took some 3,600 hold buffers. The buffer therefore
# hangs on the branch above the nearest leaf of its gated clock, just below the
# first buffer after the gate, which is too weak for the load itself. Paths
# into the register files keep over 300 ps of setup slack at the slow corner.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# The clock pins of the line-store pairs lie in the top or bottom rows of the
# channel between the two macros, whose rails reach the grid through few
# straps. Sign-off read 21 mV of ground bounce there with both buffers in the
# top rows, against 8 mV 10 um lower, so a buffer stands at least 10 um from
# the core's top and bottom edges.
set core [$block getCoreArea]
set edge_distance [expr {10 * [$block getDbUnitsPerMicron]}]
set core_low [expr {[$core yMin] + $edge_distance}]
set core_high [expr {[$core yMax] - $edge_distance}]
set register_files {}
foreach entry $::register_file_clocks {
    lassign $entry iterm root
    dict lappend register_files [[$iterm getInst] getName] $entry
}
dict for {name entries} $register_files {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf [leaf_nets $root] {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 930 "no leaf of [$root getName] for $name"
    }
    set parent [[$nearest findITerm A] getNet]
    set levels 0
    while {$parent ne $root} {
        set upper [[[driver_of $parent] findITerm A] getNet]
        set upper_driver [driver_of $upper]
        if {$upper_driver eq "" || ![regexp {^BUF} [[$upper_driver getMaster] getName]]} break
        set parent $upper
        incr levels
    }
    regsub -all {[^A-Za-z0-9]+} $name _ tag
    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_regfile_$tag"]
    set net [odb::dbNet_create $block "clknet_regfile_$tag"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation $pin_x [expr {max($core_low, min($core_high, $pin_y))}]
    $buffer setPlacementStatus PLACED
    puts [format "Register file %s clocked from %s, %d levels above the leaf beside %s" $name [$parent getName] \
        $levels [$nearest getName]]
}
global_connect
detailed_placement

# Constraints with the tree
# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(BLIT_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Setup, then hold
# The chains are stitched again between the two, once the setup repair has
# moved its registers for the last time, so that the hold repair sees the
# chains that the layout keeps.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
source [file join [file dirname [info script]] scan_restitch.tcl]
repair_hold
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_input_hold
