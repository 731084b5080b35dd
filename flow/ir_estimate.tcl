# Static drop of the placed grid at an assumed activity, run in the results folder
# Sign-off measures the drop with the workload's activity on the routed
# design. This estimate sets the strap pitches before that exists: every
# net toggles at the rate below, and each register file draws its planned power.

set platform $::env(BLIT_PLATFORM)
set activity $::env(BLIT_ACTIVITY)
set libraries $platform/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach library [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
            OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
            SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
        read_liberty $libraries/asap7sc7p5t_$library
    }
}
read_liberty $libraries/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeregfile_64x64.lib
read_db 3_place.odb
read_sdc $::env(BLIT_SDC)
source $platform/setRC.tcl

# M8 and M9 carry no resistance in the platform, so they get the values of
# the extraction rules, or the analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# Power
set_power_activity -global -activity $activity
set macro_power {fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.2e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
report_power

# Drop, fed at the M9 straps
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}
