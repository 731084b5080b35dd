# Hand-off views of the final layout, one corner and mode a session

set platform $::env(BLIT_PLATFORM)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(BLIT_VIEWS)

# Libraries of this corner alone
# With several corners loaded, the fast view took the slow clock-to-output.
set libraries $platform/lib/NLDM
set kit [dict get {slow SS fast FF} $corner]
foreach flavour {LVT SLVT} {
    foreach library [list AO_${flavour}_${kit}_nldm_211120.lib.gz INVBUF_${flavour}_${kit}_nldm_220122.lib.gz \
            OA_${flavour}_${kit}_nldm_211120.lib.gz SEQ_${flavour}_${kit}_nldm_220123.lib \
            SIMPLE_${flavour}_${kit}_nldm_211120.lib.gz] {
        read_liberty $libraries/asap7sc7p5t_$library
    }
}
read_liberty $libraries/asap7sc7p5t_SEQ_RVT_${kit}_nldm_220123.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeregfile_64x64.lib

read_db $::env(BLIT_RESULTS)/6_final.odb
read_spef $::env(BLIT_RESULTS)/6_final.spef

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
set ::timing_view [expr {$::env(VIEW_KIND) eq "liberty"}]
source [file join [file dirname [info script]] .. constraints blit_engine.$mode.sdc]

switch $::env(VIEW_KIND) {
    liberty {
        # The clock ports' source latency belongs to the level above.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name blit_engine_$corner $views/blit_engine_$corner.lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $views/blit_engine.lef
        write_sdc -no_timestamp $views/blit_engine.$mode.sdc
    }
    constraints {
        write_sdc -no_timestamp $views/blit_engine.$mode.sdc
    }
}
