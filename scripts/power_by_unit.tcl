# Power of every cell in the three power runs, for the breakdown by unit

set check_name power_by_unit
if {![info exists ::env(CHECK_CORNER)]} { set ::env(CHECK_CORNER) TT }
source [file join [file dirname [info script]] check_design.tcl]
source [file join [file dirname [info script]] power_runs.tcl]

foreach run {workload partial idle} {
    read_run_activity $run
    set report $work/$run.power.txt
    report_power -digits 6 > $report
    read_power_groups $run $report

    # Cells one by one, with the register files, so that they can be told apart
    set cells $work/$run.cells.json
    file delete $cells
    report_power -instances [get_cells *] -digits 6 -format json > $cells
    if {![file exists $cells] || [file size $cells] == 0} {
        check_fail $check_name "no power of the cells of the $run run"
    }
    puts "$check_name: $run run, power of [llength [get_cells *]] cells in $cells"
}

puts "CHECK $check_name PASS written"
exit 0
