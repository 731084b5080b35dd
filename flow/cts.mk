# Clock tree settings (derived in the floorplan document)

export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
    -max_sink_slew 50 -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
