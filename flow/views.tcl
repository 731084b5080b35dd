# Hand-off views of the final layout, one kind of view a session

set platform $::env(BLIT_PLATFORM)
set corners [string map {all {slow typical fast}} $::env(VIEW_CORNER)]
set view_mode $::env(VIEW_MODE)
set kind $::env(VIEW_KIND)
set views $::env(BLIT_VIEWS)

# Libraries
# A timing view is written with its own corner alone. With several corners
# loaded, the fast view took the slow clock-to-output.
set libraries $platform/lib/NLDM
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set kit [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach flavour {LVT SLVT} {
        lappend files AO_${flavour}_${kit}_nldm_211120.lib.gz INVBUF_${flavour}_${kit}_nldm_220122.lib.gz \
            OA_${flavour}_${kit}_nldm_211120.lib.gz SEQ_${flavour}_${kit}_nldm_220123.lib \
            SIMPLE_${flavour}_${kit}_nldm_211120.lib.gz
    }
    lappend files SEQ_RVT_${kit}_nldm_220123.lib
    set paths [lmap file $files { string cat $libraries/asap7sc7p5t_ $file }]
    lappend paths $libraries/fakeregfile_128x64.lib $libraries/fakeregfile_64x64.lib
    foreach path $paths {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $path
        } else {
            read_liberty $path
        }
    }
}

read_db $::env(BLIT_RESULTS)/6_final.odb
set design [[ord::get_db_block] getName]

# Parasitics
# The platform has one set of extraction rules, so every corner reads the same SPEF.
foreach corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $corner $::env(BLIT_RESULTS)/6_final.spef
    } else {
        read_spef $::env(BLIT_RESULTS)/6_final.spef
    }
}

# Constraints of the mode, with the tree built
# A timing view leaves the input drivers to the level above, because the
# model would otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
set ::timing_view [expr {$kind eq "liberty"}]
# The mode func_1g2 is the functional mode of the 1.2 GHz grade. The
# constraints set their own variable mode, so the view keeps its name apart.
set sdc_name [expr {$view_mode eq "func_1g2" ? "blit_engine_1g2.func.sdc" : "blit_engine.$view_mode.sdc"}]
source [file join [file dirname [info script]] .. constraints $sdc_name]

switch $kind {
    liberty {
        # The clock ports' source latency belongs to the level above.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${design}_${view_mode}_$corner -cell_name $design \
            $views/${design}_${view_mode}_$corner.lib
    }
    layout {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        write_verilog -include_pwr_gnd $views/${design}_pg.v
    }
    constraints {
        write_sdc -no_timestamp $views/$design.${view_mode}_$corners.sdc
    }
    default {
        error "views: unknown kind of view $kind"
    }
}
