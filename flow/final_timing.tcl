# Timing of the routed design on its extracted parasitics, at each corner

# Parasitics
# The flow reads the SPEF once, which leaves the fast corner unannotated.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Constraints with the tree
# The stage constraints were written by the tool and lost the register
# files' own derates, so the project's constraints are read again.
set ::clock_tree_built 1
source $::env(BLIT_SDC)

# Reports by corner
foreach corner $::env(CORNERS) {
    set report $::env(REPORTS_DIR)/6_final_timing_$corner.rpt
    report_checks -path_delay max -corner $corner -format slack_only -digits 1 > $report
    report_checks -path_delay min -corner $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $report
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/6_final_clocks.rpt
