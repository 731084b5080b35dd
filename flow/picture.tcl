# Picture of the placed design, run in the results folder

set platform $::env(BLIT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def 3_place.def

# Cells and macros only, without wires and grid
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden [list "Layers/[$layer getName]" false]
    }
}
lappend hidden {"Instances/Physical/*" false}
save_image -resolution 0.25 {*}[concat {*}[lmap option $hidden { list -display_option $option }]] 3_place.png
