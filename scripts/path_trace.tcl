# One path, stage by stage, from a port to an endpoint at one corner

set check_name path_trace
source [file join [file dirname [info script]] check_design.tcl]
set spef [check_setting CHECK_SPEF $results/6_final.spef]
set from [check_setting TRACE_FROM ""]
set to [check_setting TRACE_TO ""]
if {$from eq "" || $to eq ""} {
    check_fail $check_name "TRACE_FROM and TRACE_TO name no path"
}

set ::clock_tree_built 1
source [grade_constraints]
if {![file readable $spef]} {
    check_fail $check_name "parasitics $spef are missing"
}
read_spef $spef

# The budgets' reference register, which each session chooses from its own clock arrivals
puts [format "TRACE mean arrival of clk %.1f ps" [mean_clock_arrival clk]]
puts "TRACE reference [lindex [at_mean_arrival clk] 3]"

foreach side {max min} {
    report_checks -path_delay $side -from [get_ports $from] -to [get_pins $to] -format full_clock_expanded \
        -fields {slew capacitance input_pins} -digits 4
}
puts "CHECK $check_name PASS"
