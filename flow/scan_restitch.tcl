# Scan chains again in clock tree order, between setup and hold repair

source [file join [file dirname [info script]] scan_query.tcl]

proc clock_tree_key {inst} {
    # The drivers from the clock port down to the flop, each as its x and id,
    # so that sorting by the key walks the tree depth first, west to east
    set key ""
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set node [$driver getInst]
        lassign [$node getLocation] x y
        set key [format "%08d%08d%s" $x [$node getId] $key]
        if {[string match ICG* [[$node getMaster] getName]]} {
            set net [[$node findITerm CLK] getNet]
        } elseif {[set input [buffer_input $node]] ne ""} {
            set net [$input getNet]
        } else {
            break
        }
    }
    return $key
}

proc chain_ends {chain} {
    # The net into the first shift input and the scan output gate
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set head ""
    while {[llength $pending] && $head eq ""} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set head $net
            } elseif {[buffer_input $inst] ne ""} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$head eq "" || $gate eq "NULL"} {
        utl::error FLW 940 "scan chain $chain has no shift input or no output gate"
    }
    list $head [$gate findITerm B]
}

proc restitch {chain flops} {
    lassign [dict get $::scan_chain_ends $chain] previous tail
    foreach flop $flops {
        set shift_input [$flop findITerm SI]
        lappend ::scan_old_nets [$shift_input getNet]
        $shift_input disconnect
        $shift_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    lappend ::scan_old_nets [$tail getNet]
    $tail disconnect
    $tail connect $previous
    puts "Scan chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Order within a band
# A shift step between flops that part high in the tree sees the early and
# late derates over most of the latency, and needs hold buffers. The band is
# cut into windows of 9 um from west to east, and each window is walked in
# tree order, so consecutive flops share a leaf or part low in the tree.
# Alternate windows are walked backwards, so that each window ends near
# where the next one starts in the tree. No step goes west by as much as the
# window, which stays inside the floorplan check's 10 um allowance.
proc tree_order {entries} {
    set window [expr {9 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set windows [dict create]
    foreach entry $entries {
        lassign $entry inst x y key
        dict lappend windows [expr {$x / $window}] [list $key[format %08d $x] $inst]
    }
    set ordered {}
    foreach index [lsort -integer [dict keys $windows]] {
        set members [lmap item [lsort -index 0 [dict get $windows $index]] { lindex $item 1 }]
        if {$index % 2} { set members [lreverse $members] }
        lappend ordered {*}$members
    }
    return $ordered
}

# Scan flops by clock
# As at placement, only SDFH flops are stitched and the spare flops
# (DFFHQN) stay off the chains.
set block [ord::get_db_block]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y [clock_tree_key $inst]]
    switch [register_domain $inst] {
        clk { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default { utl::error FLW 941 "scan flop [$inst getName] has no clock port behind it" }
    }
}

# Chain ends
# A flop may change bands since placement, so every chain's ends are found
# before any chain is stitched again.
set core_chains 16
set ::scan_old_nets {}
set ::scan_chain_ends [dict create]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    dict set ::scan_chain_ends $chain [chain_ends $chain]
}

# Core chains
# The bands are cut as at placement, 16 of equal count from south to north,
# but by the mean height of each leaf's flops, so that a leaf is split between
# two chains only where a band ends.
set leaf_heights [dict create]
foreach entry $core_flops {
    lassign $entry inst x y key
    dict lappend leaf_heights [[net_driver [[$inst findITerm CLK] getNet]] getInst] $y
}
set sortable {}
foreach entry $core_flops {
    lassign $entry inst x y key
    set leaf [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    set heights [dict get $leaf_heights $leaf]
    set height [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    lappend sortable [list [format "%010d%08d%010d" $height [$leaf getId] $y] $entry]
}
set by_height [lmap item [lsort -index 0 $sortable] { lindex $item 1 }]
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    restitch $chain [tree_order [lrange $by_height $first $last]]
}

# Ring chain
restitch 16 [tree_order $ring_flops]

# Buffers of the old chains
# The setup repair may have buffered the old shift paths. Buffers that now
# drive nothing are removed, back to the flop that fed them.
set removed 0
set destroyed [dict create]
foreach net $::scan_old_nets {
    while {![dict exists $destroyed $net] && [llength [$net getBTerms]] == 0
            && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "" || [set input [buffer_input [$driver getInst]]] eq ""} break
        set upstream [$input getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        dict set destroyed $net 1
        incr removed
        set net $upstream
    }
}
puts "Scan chains: $removed buffers of the old chains removed"
