# Port drivers and the cells that repair may use

set ::delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::input_buffer BUFx2_ASAP7_75t_L
set ::output_buffer BUFx4_ASAP7_75t_L

proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in {clk ring_clk}} continue
        lappend ports $bterm
    }
    return $ports
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Port buffers
# Placement buffers every port with a BUFx2, which presents one small pin to
# the level above, and outputs then take a BUFx4 for the long wires of the
# level above. Ports that placement leaves out (the scan ports, which the
# chains join later, and a reset whose net already ends in a buffer) get a
# buffer of their own here. Port buffers and the ports' own nets are closed
# to repair, so hold delay stands behind an input's buffer and ahead of an
# output's.
proc is_port_buffer {inst prefix} {
    expr {[string match "$prefix*" [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc set_port_drivers {} {
    set db [ord::get_db]
    set output_master [$db findMaster $::output_buffer]
    set input_master [$db findMaster $::input_buffer]
    set inserted 0
    set resized 0
    foreach bterm [signal_ports] {
        set port [$bterm getName]
        regsub -all {[^A-Za-z0-9]+} $port _ tag
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [[net_driver $net] getInst]
            if {![is_port_buffer $buffer output] || [llength [$net getITerms]] != 1} {
                set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] \
                    -buffer_cell $::output_buffer -buffer_name output_$tag]
                set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
                incr inserted
            } elseif {[[$buffer getMaster] getName] ne $::output_buffer} {
                $buffer swapMaster $output_master
                incr resized
            }
        } else {
            set iterms [$net getITerms]
            if {![llength $iterms]} {
                puts "Port drivers: $port reaches no cell"
                continue
            }
            set buffer [[lindex $iterms 0] getInst]
            if {[llength $iterms] != 1 || ![is_port_buffer $buffer input]} {
                set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] \
                    -buffer_cell $::input_buffer -buffer_name input_$tag]
                set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
                incr inserted
            } elseif {[[$buffer getMaster] getName] ne $::input_buffer} {
                $buffer swapMaster $input_master
                incr resized
            }
        }
        $buffer setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
    }
    puts "Port drivers: $inserted buffers added, $resized resized"
    check_port_drivers
}

# A port's net joins its pin to exactly one buffer of the stated drive, which
# carries the name that placement gives a port buffer.
proc check_port_drivers {} {
    set faults {}
    foreach bterm [signal_ports] {
        set port [$bterm getName]
        set iterms [[$bterm getNet] getITerms]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set master $::output_buffer
            set prefix output
        } else {
            set master $::input_buffer
            set prefix input
        }
        if {![llength $iterms] && [$bterm getIoType] eq "INPUT"} continue
        if {[llength $iterms] != 1} {
            lappend faults "$port: [llength $iterms] cell pins on its net"
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[[$inst getMaster] getName] ne $master || ![string match "$prefix*" [$inst getName]]} {
            lappend faults "$port: [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $faults]} {
        utl::error FLW 941 "[llength $faults] ports without their stated buffer: [lrange $faults 0 4]"
    }
    puts "Port drivers: [llength [signal_ports]] ports, each with its stated buffer"
}

# Delay cells
# HB1xp67 to HB4xp67 serve hold repair alone. A delay cell anywhere else, as
# a rebuffer, a port buffer or in the clock tree, fails the step.
proc check_delay_cells {} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::delay_cells [[$inst getMaster] getName]] < 0} continue
        incr count
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} {
            lappend faults "$name is not a hold buffer"
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getBTerms]]} { lappend faults "$name on port net [$net getName]" }
            if {[$net getSigType] eq "CLOCK"} { lappend faults "$name on clock net [$net getName]" }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 942 "[llength $faults] delay cells outside hold repair: [lrange $faults 0 4]"
    }
    puts "Delay cells: $count, every one a hold buffer"
}

# Hold repair
# The delay cells are opened for this call alone. Inputs keep
# BLIT_INPUT_HOLD_MARGIN more than the flow's hold margin during the repair,
# which the input ports' minimum delays carry for its duration.
proc repair_hold {} {
    set margin $::env(BLIT_INPUT_HOLD_MARGIN)
    set core_inputs {}
    set ring_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk rst_n ring_rst_n}} continue
        if {[string match ring_in_* $name] || $name eq "scan_in\[16\]"} {
            lappend ring_inputs $port
        } else {
            lappend core_inputs $port
        }
    }
    set core_clock [at_mean_arrival clk]
    set ring_clock [at_mean_arrival ring_clk]
    set_input_delay {*}$core_clock -min -$margin $core_inputs
    set_input_delay {*}$ring_clock -min -$margin $ring_inputs

    # Hold repair also sizes cells back where setup repair took slack, and
    # may so turn a setup rebuffer into a delay cell. The buffers that stand
    # are held as they are for this call. Port buffers and spares are held
    # already, and the clock tree keeps its own cells.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[regexp {^(clkbuf|clkload)} [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set_dont_use $::delay_cells
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    set_input_delay {*}$core_clock -min 0 $core_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_inputs
    check_delay_cells
    check_port_drivers
}

# Hold of each input group at the fast corner
proc report_input_hold {} {
    foreach {group pattern} {span span_* cin cin_* cout cout_tready rret rret_in_* ring ring_in_* \
            scan {scan_in* scan_en}} {
        set paths [find_timing_paths -from [get_ports $pattern] -path_delay min -corner fast]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts "Input hold at fast, $group: $slack"
    }
}
