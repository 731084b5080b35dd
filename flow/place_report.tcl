# Timing after detailed placement, at both corners

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
