# Clock tree preparation

# Clock wire estimate
# Trunks and branches are routed on M5 and above, which has about 19 ohm/um
# against the platform's blanket 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# Register file clocks off the tree
# The tree builder would give the register files a macro tree of their own
# and clock them well ahead of the pipe's flops. Their clock pins leave the
# pipe clock net here and join the register tree once it is built.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend ::register_file_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "Register file clock pins taken off the tree: [llength $::register_file_clocks]"
