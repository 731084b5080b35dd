# Final report and layout settings

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
