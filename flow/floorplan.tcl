# Outline from the synthesized cell and macro area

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
# Solve (aspect * h - 2 m) (h - 2 m) = area for the die height h.
set utilization $::env(BLIT_UTILIZATION)
set aspect $::env(BLIT_ASPECT)
set margin $::env(BLIT_CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Heights snap to whole rows pairs and widths to the placement grid, so rails
# and macros land on the same tracks in every run.
set row_pair 0.540
set site 0.054
set die_height [expr {ceil($die_height / $row_pair) * $row_pair}]
set die_width [expr {ceil($aspect * $die_height / $site) * $site}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core target %.1f um2" \
    $cell_area $macro_area $core_target]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
