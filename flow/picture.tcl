# Picture of a stage's layout, run in the results folder

set platform $::env(BLIT_PLATFORM)
set stage [expr {[info exists ::env(BLIT_STAGE)] ? $::env(BLIT_STAGE) : "3_place"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $stage.def

# Layers shown
# The placed design shows cells and macros alone. The routed one adds the
# signal wires on M4 to M7, without the supply grid and the fillers.
set shown [expr {$stage eq "3_place" ? {} : {M4 M5 M6 M7}}]
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
        lappend hidden [list "Layers/[$layer getName]" false]
    }
}
lappend hidden {"Instances/Physical/*" false} {"Nets/Power" false} {"Nets/Ground" false}
save_image -resolution 0.25 {*}[concat {*}[lmap option $hidden { list -display_option $option }]] $stage.png
