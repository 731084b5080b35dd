# Scan chains by location after global placement

source [file join [file dirname [info script]] scan_query.tcl]

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set shift_input [$flop findITerm SI]
        if {[$shift_input getNet] ne "NULL"} { $shift_input disconnect }
        $shift_input connect $previous
        set previous [output_net $flop]
    }

    # Output gate
    # The last flop of a chain may hold no reset, so scan_out passes it only
    # while scan_en is high and stays low in functional mode.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $gated
    set last [[lindex $flops end] getBBox]
    $gate setLocation [$last xMin] [$last yMin]
    $gate setPlacementStatus PLACED

    # Port buffer
    # The scan output was tied low until now. Its port buffer, where one is
    # left, takes the gate; otherwise the port gets a buffer of its own.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    set driver [expr {$tied eq "NULL" ? "" : [net_driver $tied]}]
    if {$driver ne "" && [set input [buffer_input [$driver getInst]]] ne ""} {
        $input disconnect
        $input connect $gated
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "output_scan_out_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $port_net
        $bterm disconnect
        $bterm connect $port_net
        $buffer setLocation [$last xMin] [$last yMin]
        $buffer setPlacementStatus PLACED
        if {$driver ne "" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tied
        }
    }
    puts "Scan chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Scan flops by clock
# Only SDFH flops are stitched. The spare flops are plain DFFHQN, inserted
# after the swap, so they stay off the chains.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    switch [register_domain $inst] {
        clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default { utl::error FLW 910 "scan flop [$inst getName] has no clock port behind it" }
    }
}

proc west_to_east {entries} {
    # Flops in order from west to east, those behind one clock gate kept
    # together where they lie within a few microns of each other. Each step
    # between flops of one gate sees no skew, so few shift paths need hold
    # buffers.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {10 * $dbu}]
    set groups {}
    foreach entry $entries {
        lassign $entry inst x y
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [net_driver $clock_net]
        set key [expr {$driver eq "" ? [$inst getName] : [[$driver getInst] getName]}]
        dict lappend groups $key $entry
    }
    set ordered {}
    dict for {key members} $groups {
        set xs [lmap entry $members { lindex $entry 1 }]
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        if {$high - $low > $reach} {
            foreach entry $members { lappend ordered [list [lindex $entry 1] [lindex $entry 1] [lindex $entry 0]] }
        } else {
            set middle [expr {($low + $high) / 2}]
            foreach entry $members { lappend ordered [list $middle [lindex $entry 1] [lindex $entry 0]] }
        }
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $item 2 }
}

# Core chains
# The core flops are cut into 16 bands of equal count from south to north,
# and each band is one chain that runs from west to east.
set core_chains 16
set by_height [lsort -integer -index 2 $core_flops]
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    stitch $chain [west_to_east [lrange $by_height $first $last]]
}

# Ring chain
stitch 16 [west_to_east $ring_flops]

# New gates join the supplies
global_connect
