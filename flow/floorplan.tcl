# Outline: the frozen die and core, and the outline this netlist would derive

# Cells barred from repair
# The floorplan step repairs timing before any later step reads the list, and
# the RVT flops that come with the clock gate's library must stay out.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan swap ahead
# Flops are counted at the size of the scan flop that replaces them after
# the floorplan, so the outline holds the scanned design at its utilization.
proc scan_master {db master} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        return $master
    }
    return [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [scan_master $db [$inst getMaster]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core and die
# The outline was frozen at RTL freeze and is a fixed input from here on:
# BLIT_DIE_WIDTH x BLIT_DIE_HEIGHT with a BLIT_CORE_MARGIN ring. Its
# derivation (cell and macro area at the 53% starting utilization and the
# 1.2:1 aspect, heights on whole row pairs, widths on the placement grid) is
# in the floorplan document; the same derivation is printed below for the
# netlist at hand, so a netlist that has outgrown the frozen outline shows.
set utilization $::env(BLIT_UTILIZATION)
set aspect $::env(BLIT_ASPECT)
set margin $::env(BLIT_CORE_MARGIN)
set die_width $::env(BLIT_DIE_WIDTH)
set die_height $::env(BLIT_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Derived outline of this netlist, for comparison only
# Solve (aspect * h - 2 m) (h - 2 m) = area for the die height h.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set derived_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set row_pair 0.540
set site 0.054
set derived_height [expr {ceil($derived_height / $row_pair) * $row_pair}]
set derived_width [expr {ceil($aspect * $derived_height / $site) * $site}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core target %.1f um2" \
    $cell_area $macro_area $core_target]
puts [format "Outline: derived from this netlist %.3f x %.3f um, frozen %.3f x %.3f um" \
    $derived_width $derived_height $die_width $die_height]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Port buffers
# Sign-off wants a buffer between every switching input and its logic. Left
# free, placement's repair took the buffer of span_tvalid out for speed.
set_opt_config -keep_port_buffers 1
