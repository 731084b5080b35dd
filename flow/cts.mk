# Clock tree settings (derived in the floorplan document)

# Leaves of up to 40 register clock pins within 40 um, at a slew of 43 ps at
# the slow corner (-load_ratio 0.8 against the builder's 0.6), below the
# specification's 60 ps at the typical corner. No root cell is named, because
# the builder puts the root cell below every clock gate as well.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 40 -sink_clustering_max_diameter 40 \
    -max_sink_slew 60 -load_ratio 0.8 -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Repair margins
# Sign-off read the worst hold 3.5 ps below the flow's own estimate, and a
# block's hold reads 4 to 6 ps worse again in the flat timing of the level
# above, so hold repair keeps 10 ps in hand at both corners. Setup keeps none.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Input ports keep 6 ps more in hold repair
# Release 1.2 found sign-off's extraction 3 ps below the flow's estimate on
# the read-return inputs, and the routing of repaired nets cost 2 ps more, so
# input ports are repaired to 16 ps for every input group to hold 10 ps at
# the fast corner in sign-off. The margin applies to hold repair alone.
export BLIT_INPUT_HOLD_MARGIN = 6
