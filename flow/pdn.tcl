# Power grid from the M1 and M2 rails up to the M8 and M9 mesh

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M9 straps are the block's supply pins. The M5 and M6 straps carry the
# rails' current up to the mesh, at a pitch of twenty rows. M6 and M8 both run
# east to west, so a sparse set of M7 straps under the M9 straps joins them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.120 -pitch 5.400 -offset 0.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 5.400 -offset 1.200
# The regular M6 straps can end up to 4 um below the core's top edge, where
# the read-return input buffers and first stage sit under the north pins, so
# the top rows' current ran up the thin M5 straps. One more pair lies over
# them, 1.44 um below the core's top edge.
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set top_pair [format %.3f [expr {$core_height - 1.440}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 5.400 -offset $top_pair -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.400
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.400
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias on V6 and V8 get explicit cut pitches, because the default arrays
# break the kit's cut spacing on V6 and its wire checks on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register file grid
# M5 straps cross the macros' M4 supply bars and join the core's M6 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.120 -spacing 0.360 -pitch 0.960 -offset 0.400
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
