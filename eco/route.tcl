# Release 1.4 ECO, step 2: routing of the changed nets alone
#
# The router moves wires of other nets when it routes a few, so it works on a
# scratch copy of the layout, read from DEF, in which every other net's wires
# are turned into special wiring that it must route around. Only the nets
# whose pins changed lose their wires and are routed again, on the layers
# that ECO_LAYERS names; eco/splice_def.py then puts their new wiring into the
# layout of step 1.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_1_connect.def
set block [ord::get_db_block]

set changed {}
set file [open $::env(RESULTS_DIR)/eco_1_connect.nets]
while {[gets $file name] >= 0} {
    if {$name ne ""} { lappend changed $name }
}
close $file

# Held wiring
set shape [odb::dbShape]
set wires [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    $wires begin $wire
    while {[$wires next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}

# Changed nets
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $held nets held, [llength $changed] nets to route on $::env(ECO_LAYERS)"

set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1]
check_antennas -report_file $::env(REPORTS_DIR)/eco_2_antennas.rpt

set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} { utl::error ECO 30 "nets left unrouted: $unrouted" }
write_def $::env(RESULTS_DIR)/eco_2_route.def
