# Register files along the outer edges, read-return stages between them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# Register files by name
# Each pipe has a decoder pair, an encoder pair and an output buffer. Pipe 0
# takes the north edge and pipe 1, where there is one, the south edge.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {u_pipe\D*(\d).*u_(dec_line|enc_line|out_buf)(_lo|_hi)?\.} $name -> pipe role half]} {
        utl::error FLW 901 "register file $name matches no floorplan slot"
    }
    dict set memories $pipe $role[string trimleft $half _] $inst
}
set pipes [lsort -integer [dict keys $memories]]
if {$pipes ni {0 {0 1}}} {
    utl::error FLW 902 "expected the register files of pipe 0, or of pipes 0 and 1, found pipes $pipes"
}
foreach pipe $pipes {
    set roles [lsort [dict keys [dict get $memories $pipe]]]
    if {$roles ne {dec_linehi dec_linelo enc_linehi enc_linelo out_buf}} {
        utl::error FLW 903 "pipe $pipe has the register files $roles"
    }
}

# Columns of the floorplan
# The decoder pair stands over the decoder, a fifth of the way east, and the
# encoder pair follows it past the read-return channel. The output buffer
# sits at the east end, four microns in, so the east pins keep their M4
# access. Both macros of a pair turn their pin edges to one channel between them.
set macro_width 8.360
set pair_channel 10.0
set rret_channel 12.0
set east_gap 4.0
set decoder_x [expr {$core_left + round(0.20 * $core_width / 0.054) * 0.054}]
set rret_x [expr {$decoder_x + 2 * $macro_width + $pair_channel}]
set encoder_x [expr {$rret_x + $rret_channel}]
set output_x [expr {$core_right - $east_gap - $macro_width}]

proc place_register_file {inst x y north west_pins} {
    # Pins of the plain macro face west. North macros are flush with the core
    # top and south macros with its bottom, mirrored about x.
    if {$north} {
        set orient [expr {$west_pins ? "R0" : "MY"}]
    } else {
        set orient [expr {$west_pins ? "MX" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # The pins snap up to the next M4 track, which can lift a north macro
    # past the core edge. One track lower keeps it inside.
    set core [[ord::get_db_block] getCoreArea]
    if {[[$inst getBBox] yMax] > [$core yMax]} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orient
    }
}

foreach pipe $pipes {
    set north [expr {$pipe == 0}]
    set pair_x $decoder_x
    foreach role {dec_line enc_line} {
        set lo [dict get $memories $pipe ${role}lo]
        set hi [dict get $memories $pipe ${role}hi]
        set height [expr {[[$lo getMaster] getHeight] / double($dbu)}]
        set y [expr {$north ? $core_top - $height : $core_bottom}]
        place_register_file $lo $pair_x $y $north 0
        place_register_file $hi [expr {$pair_x + $macro_width + $pair_channel}] $y $north 1
        set pair_x $encoder_x
    }
    set out [dict get $memories $pipe out_buf]
    set height [expr {[[$out getMaster] getHeight] / double($dbu)}]
    set y [expr {$north ? $core_top - $height : $core_bottom}]
    place_register_file $out $output_x $y $north 1
}

foreach pipe $pipes {
    foreach inst [dict values [dict get $memories $pipe]] {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs
# A 2 um halo around each macro keeps cells off its pin edge and its corners.
set halo 2.0
foreach pipe $pipes {
    foreach inst [dict values [dict get $memories $pipe]] {
        set box [$inst getBBox]
        set keepout [expr {round($halo * $dbu)}]
        set blockage [odb::dbBlockage_create $block \
            [expr {max([$core xMin], [$box xMin] - $keepout)}] \
            [expr {max([$core yMin], [$box yMin] - $keepout)}] \
            [expr {min([$core xMax], [$box xMax] + $keepout)}] \
            [expr {min([$core yMax], [$box yMax] + $keepout)}] $inst]
    }
}

# Read-return stages
# Stage 1 registers load from rret_in and stage 2 registers drive rret_out.
# Each stage gets a region in the channel, stage 1 in the north half and
# stage 2 in the south half, so the bus runs straight from north to south.
proc through_buffers {iterm direction} {
    # The flop at the far end of a chain of buffers and inverters, or nothing
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set next ""
        foreach other [$net getITerms] {
            if {[$other isInputSignal] == ($direction eq "load")} {
                set master [[$other getInst] getMaster]
                if {[$master isSequential]} { return [$other getInst] }
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    set next [$other getInst]
                }
            }
        }
        if {$next eq ""} { return "" }
        set pin [expr {$direction eq "load" ? "Y" : "A"}]
        set net [[$next findITerm $pin] getNet]
    }
    return ""
}

proc port_flops {pattern direction} {
    set flops {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {$direction eq "load" && [$iterm isInputSignal]} {
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    lappend flops [$iterm getInst]
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    set flop [through_buffers [[$iterm getInst] findITerm Y] load]
                    if {$flop ne ""} { lappend flops $flop }
                }
            } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
                if {[$master isSequential]} {
                    lappend flops [$iterm getInst]
                } else {
                    set flop [through_buffers [[$iterm getInst] findITerm A] driver]
                    if {$flop ne ""} { lappend flops $flop }
                }
            }
        }
    }
    return [lsort -unique $flops]
}

proc stage_region {name flops x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        $group addInst $flop
    }
    puts "Region $name: [llength $flops] registers in [format {%.2f %.2f %.2f %.2f} $x1 $y1 $x2 $y2]"
}

set first_stage [port_flops rret_in_* load]
set second_stage [port_flops rret_out_* driver]
stage_region rret_stage_1 $first_stage $rret_x $core_middle [expr {$rret_x + $rret_channel}] $core_top
stage_region rret_stage_2 $second_stage $rret_x $core_bottom [expr {$rret_x + $rret_channel}] $core_middle
