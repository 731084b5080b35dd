# Spare cell groups for metal-only changes, placed before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# Each group fills two rows, and each row has a tie cell of its own that
# holds every input of the row low. The kit has no 2:1 multiplexer, so an
# AO22x1 with an inverter for the select stands in for one.
set group_rows {
    {tielo aoi22 oai22 mux_ao22 mux_inv aoi21 oai21}
    {tielo nand2 nand2 nor2 nor2 buf inv inv dff}
}
set kind_masters {
    tielo TIELOx1 dff DFFHQNx1 inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 mux_ao22 AO22x1 mux_inv INVx1
}
dict for {kind name} $kind_masters {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        utl::error FLW 950 "spare cell ${name}_ASAP7_75t_L is not in the libraries"
    }
    dict set masters $kind $master
}

# Rows by height
set site_width 0
set row_height 0
set row_spans [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign [$row getOrigin] x y
    dict lappend row_spans $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}

# Occupied stretches of each row
# Macros with their halos, tap cells and anything else already placed,
# placement blockages and exclusive regions.
set taken [dict create]
set row_levels [lsort -integer [dict keys $row_spans]]
set lowest_row [lindex $row_levels 0]
proc take {x_low y_low x_high y_high} {
    # The flow sources this file inside a proc, so the tables live in the caller.
    upvar 1 taken taken row_spans row_spans row_height row_height lowest_row lowest_row
    set first [expr {max(0, ($y_low - $lowest_row) / $row_height)}]
    set last [expr {($y_high - 1 - $lowest_row) / $row_height}]
    for {set level $first} {$level <= $last} {incr level} {
        set y [expr {$lowest_row + $level * $row_height}]
        if {[dict exists $row_spans $y]} {
            dict lappend taken $y [list $x_low $x_high]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
        take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc free_spans {y x_low x_high} {
    # Free stretches of the row at y between x_low and x_high
    upvar 1 taken taken row_spans row_spans
    set free {}
    if {![dict exists $row_spans $y]} { return $free }
    set blocked [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span [dict get $row_spans $y] {
        lassign $span start end
        set start [expr {max($start, $x_low)}]
        set end [expr {min($end, $x_high)}]
        foreach stretch $blocked {
            lassign $stretch low high
            if {$high <= $start || $low >= $end} continue
            if {$low > $start} { lappend free [list $start $low] }
            set start [expr {max($start, $high)}]
        }
        if {$end > $start} { lappend free [list $start $end] }
    }
    return $free
}

proc overlap {first second} {
    # Common stretches of two lists of stretches
    set common {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} { lappend common [list $low $high] }
        }
    }
    return $common
}

# Group size
set group_width 0
foreach kinds $group_rows {
    set width 0
    foreach kind $kinds {
        incr width [[dict get $masters $kind] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Lattice
# One group at the centre of each tile of about 16.2 um (60 rows), so that no
# cell is more than one tile pitch of wire from a group. The control band
# and the encoder loop of each pipe also get one at every tile corner, which
# halves that distance where a change is most likely and least affordable.
# The boxes (BLIT_SPARE_BOXES, x1 y1 x2 y2 in um) come from a routed or
# placed layout of the design (floorplan document, spare cells).
set tile_pitch [expr {16.2 * $dbu}]
set columns [expr {round([$core dx] / $tile_pitch)}]
set tile_rows [expr {round([$core dy] / $tile_pitch)}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set box_values $::env(BLIT_SPARE_BOXES)
if {[llength $box_values] % 4} {
    utl::error FLW 953 "BLIT_SPARE_BOXES holds [llength $box_values] values, not four a box"
}
set dense_boxes {}
foreach {x1 y1 x2 y2} $box_values {
    lappend dense_boxes [list $x1 $y1 $x2 $y2]
}
set nodes {}
set covered_tiles 0
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x_low [expr {int([$core xMin] + $column * $tile_width)}]
        set x_high [expr {int([$core xMin] + ($column + 1) * $tile_width)}]
        set y_low [expr {[$core yMin] + $row * $tile_height}]
        set y_high [expr {[$core yMin] + ($row + 1) * $tile_height}]
        set free_area 0
        foreach y $row_levels {
            if {$y < $y_low || $y + $row_height > $y_high} continue
            foreach stretch [free_spans $y $x_low $x_high] {
                set free_area [expr {$free_area + ([lindex $stretch 1] - [lindex $stretch 0]) * $row_height}]
            }
        }

        # A tile that the macros and their halos fill to more than 70% is
        # left to its neighbours. Only the strips beside the output buffers
        # are that narrow.
        if {$free_area < 0.3 * ($x_high - $x_low) * ($y_high - $y_low)} {
            incr covered_tiles
            continue
        }
        lappend nodes [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
    }
}
for {set row 1} {$row < $tile_rows} {incr row} {
    for {set column 1} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $column * $tile_width}]
        set y [expr {[$core yMin] + $row * $tile_height}]
        foreach box $dense_boxes {
            lassign [lmap value $box { expr {$value * $dbu} }] x_low y_low x_high y_high
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                lappend nodes [list $x $y]
                break
            }
        }
    }
}
set nodes [lsort -real -index 1 [lsort -real -index 0 $nodes]]

# Places
# Each group goes to the free pair of rows nearest its node, within half a
# tile of it, with its lower left corner on a site.
set groups {}
foreach node $nodes {
    lassign $node node_x node_y
    set x_low [expr {int($node_x - $tile_width / 2)}]
    set x_high [expr {int($node_x + $tile_width / 2)}]
    set y_low [expr {$node_y - $tile_height / 2}]
    set y_high [expr {$node_y + $tile_height / 2}]
    set best ""
    set best_cost 0
    foreach y $row_levels {
        if {$y < $y_low || $y + $group_height > $y_high} continue
        set free [free_spans $y $x_low $x_high]
        for {set level 1} {$level < [llength $group_rows]} {incr level} {
            set free [overlap $free [free_spans [expr {$y + $level * $row_height}] $x_low $x_high]]
        }
        foreach stretch $free {
            lassign $stretch low high
            if {$high - $low < $group_width} continue
            foreach span [dict get $row_spans $y] {
                if {[lindex $span 0] <= $low && $low < [lindex $span 1]} { set origin [lindex $span 0] }
            }
            set x [expr {$node_x - $group_width / 2.0}]
            set x [expr {max($low, min($x, $high - $group_width))}]
            set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
            if {$x + $group_width > $high} continue
            set cost [expr {abs($x + $group_width / 2.0 - $node_x) + abs($y + $group_height / 2.0 - $node_y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 951 [format "no free rows for a spare group within half a tile of (%.2f, %.2f) um" \
            [expr {$node_x / $dbu}] [expr {$node_y / $dbu}]]
    }
    lassign $best x y
    take $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]
    lappend groups $best
}

# Cells and tie nets
# The resizer and the detailed placer leave dont_touch cells and nets alone.
# The flops are the exception: a dont_touch flop stops the clock tree
# builder, and their clock pins hang on a tie net that it never reaches.
set cells 0
set flops 0
set spare_area 0
set index 0
foreach place $groups {
    lassign $place x y
    set counts [dict create]
    for {set level 0} {$level < [llength $group_rows]} {incr level} {
        set row_y [expr {$y + $level * $row_height}]
        set orient [lindex [lindex [dict get $row_spans $row_y] 0] 2]
        set net [odb::dbNet_create $block "spare_g${index}_tie_$level"]
        if {$net eq "NULL"} {
            utl::error FLW 952 "net spare_g${index}_tie_$level exists already"
        }
        set cell_x $x
        set row_cells {}
        foreach kind [lindex $group_rows $level] {
            set master [dict get $masters $kind]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$number + 1}]
            set name "spare_g${index}_${kind}_$number"
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                utl::error FLW 952 "instance $name exists already"
            }
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {$kind eq "tielo" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            if {$kind eq "dff"} {
                incr flops
            } else {
                lappend row_cells $inst
            }
            incr cell_x [$master getWidth]
            incr cells
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        }

        # Connections cannot change once dont_touch is set.
        $net setDoNotTouch 1
        foreach inst $row_cells {
            $inst setDoNotTouch 1
        }
    }
    incr index
}
global_connect

# Summary
# Standard cells count without the taps and the spares themselves.
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set square_um [expr {double($dbu) * $dbu}]
puts [format "Spare cells: %d groups on %d x %d tiles of %.3f x %.3f um, %d tiles under macros left out" \
    [llength $groups] $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $covered_tiles]
puts [format "Spare cells: %d cells, %d of them flops and %d tie cells" \
    $cells $flops [expr {[llength $group_rows] * [llength $groups]}]]
puts [format "Spare cells: %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    [expr {$spare_area / $square_um}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $square_um}]]
