# Timing after detailed placement, at both corners

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Supplies
# A supply that falls apart, or a cell pin left off it, stops the flow here.
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        utl::error FLW 920 "supply $net is not connected throughout"
    }
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    utl::error FLW 921 "$loose supply pins are on no net"
}
check_placement
