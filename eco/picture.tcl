# Pictures of the ECO layout with the used spares and the rerouted nets
# marked, run in the results folder: the region of the change and the die

set platform $::env(BLIT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def 6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Used spares in the first highlight colour, rerouted nets in the second
set used 0
set box {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            select -name [$inst getName] -type Inst -highlight 0
            incr used
            set bbox [$inst getBBox]
            lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            break
        }
    }
}
set nets 0
set file [open $::env(ECO_NETS)]
while {[gets $file name] >= 0} {
    if {$name eq ""} continue
    select -name $name -type Net -highlight 1
    incr nets
}
close $file
puts "ECO picture: $used used spares, $nets rerouted nets"

set hidden {{"Instances/Physical/*" false} {"Nets/Power" false} {"Nets/Ground" false} \
    {"Misc/Highlight selected" true}}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden [list "Layers/[$layer getName]" false]
    }
}
set options [concat {*}[lmap option $hidden { list -display_option $option }]]

# Region of the change, 12 um around the used spares
set margin [expr {12 * $dbu}]
set x_low [expr {[tcl::mathfunc::min {*}[lmap b $box { lindex $b 0 }]] - $margin}]
set y_low [expr {[tcl::mathfunc::min {*}[lmap b $box { lindex $b 1 }]] - $margin}]
set x_high [expr {[tcl::mathfunc::max {*}[lmap b $box { lindex $b 2 }]] + $margin}]
set y_high [expr {[tcl::mathfunc::max {*}[lmap b $box { lindex $b 3 }]] + $margin}]
set area [lmap value [list $x_low $y_low $x_high $y_high] { expr {$value / double($dbu)} }]
gui::fit
save_image -area $area -resolution 0.02 {*}$options 6_final_eco.png

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -resolution 0.25 {*}$options 6_final_eco_die.png
