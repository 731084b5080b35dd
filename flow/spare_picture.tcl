# Picture of the routed layout with the spare cell groups marked, run in the
# results folder

set platform $::env(BLIT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def 6_final.def
set block [ord::get_db_block]

# Spares in the first highlight colour, port buffers in the second
set spares 0
set port_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        select -name $name -type Inst -highlight 0
        incr spares
    } elseif {[regexp {^(input|output)[_0-9]} $name]} {
        select -name $name -type Inst -highlight 1
        incr port_buffers
    }
}
puts "Spare picture: $spares spare cells, $port_buffers port buffers"

set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden [list "Layers/[$layer getName]" false]
    }
}
lappend hidden {"Instances/Physical/*" false} {"Nets/Power" false} {"Nets/Ground" false} \
    {"Misc/Highlight selected" true}

# The highlights are drawn only with the graphical interface running, which
# then needs the die's area, or the picture takes the window's shape.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]
gui::fit
save_image -area $area -resolution 0.25 {*}[concat {*}[lmap option $hidden { list -display_option $option }]] \
    6_final_spares.png
