# Clock tree settings (derived in the floorplan document)

export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
    -max_sink_slew 50 -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Repair margins
# Sign-off read the worst hold 3.5 ps below the flow's own estimate, and a
# block's hold reads 4 to 6 ps worse again in the flat timing of the level
# above, so hold repair keeps 10 ps in hand at both corners. Setup keeps none.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
