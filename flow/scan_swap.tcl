# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_query.tcl]

proc data_source {inst} {
    # The register behind the data pin, through buffers and inverters
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} { return $source }
        set input [buffer_input $source]
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc lone_load {inst} {
    # The one register that the output feeds through buffers and inverters, or nothing
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return "" }
        set load [[lindex $loads 0] getInst]
        if {[[$load getMaster] isSequential]} { return $load }
        set input [buffer_input $load]
        if {$input eq ""} { return "" }
        set net [[$load findITerm Y] getNet]
    }
    return ""
}

# Synchronizer first stages
# A register that loads straight from a register of the other clock and
# feeds nothing but one register of its own clock is the first stage of a
# synchronizer. It stays a plain flop, so no scan path runs into a
# metastable node. Configuration captured under the handshake also loads
# straight across, but fans out to logic, and is scanned.
set first_stages {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName]]} continue
    set source [data_source $inst]
    set domain [register_domain $inst]
    set next_stage [lone_load $inst]
    if {$source ne "" && [register_domain $source] ne "" && [register_domain $source] ne $domain
            && $next_stage ne "" && [register_domain $next_stage] eq $domain} {
        lappend first_stages $inst
    } else {
        lappend plain_flops $inst
    }
}
puts "Scan swap: [llength $first_stages] synchronizer first stages stay plain"
foreach inst $first_stages {
    puts "  [$inst getName] ([register_domain $inst])"
}

# Swap
# The spare cells are inserted later, at placement, so no spare flop is
# ever swapped.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $plain_flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan swap: [llength $plain_flops] flops replaced by SDFH"

# Clock gate test enables
# Gates that synthesis inferred have their test enable tied low. Each one
# takes scan_en instead, so that the clock reaches every scan flop in shift.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$net eq "NULL" || ($driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]])} {
        if {$net ne "NULL"} { $enable disconnect }
        $enable connect $scan_enable
        incr retied
    }
}
puts "Scan swap: $retied clock gate test enables moved to scan_en"
