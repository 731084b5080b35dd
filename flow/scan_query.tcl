# Netlist queries shared by the scan swap and the stitching

proc buffer_input {inst} {
    # The input pin of a buffer or inverter, or nothing
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock domains
# A register's domain is the clock port that its clock pin reaches back
# through clock gates, buffers and inverters. A spare flop, whose clock pin
# is tied low, has none.
proc clock_domain {net} {
    global domain_of_net
    if {[info exists domain_of_net($net)]} { return $domain_of_net($net) }
    set domain ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set domain [[lindex $bterms 0] getName]
    } else {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set clock_pin [$inst findITerm CLK]
            if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
                set domain [clock_domain [$clock_pin getNet]]
            } elseif {[set input [buffer_input $inst]] ne ""} {
                set domain [clock_domain [$input getNet]]
            }
        }
    }
    set domain_of_net($net) $domain
    return $domain
}

proc register_domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
    clock_domain [$clock_pin getNet]
}
