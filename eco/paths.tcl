# Slack of the paths that the release 1.4 ECO changed, one mode and corner a session
#
# A changed path runs through a used spare cell or ends at a pin that the ECO
# moved to a new net. The worst setup and hold path through each such pin is
# reported; "none" marks a pin with no timed path.

set check_name eco_paths
source [file join [file dirname [info script]] .. scripts check_design.tcl]
set mode [check_setting REPORT_MODE func]
set spef [check_setting CHECK_SPEF $results/6_final.spef]
set pin_list [check_setting ECO_PINS build/eco/pins.txt]

set ::clock_tree_built 1
source constraints/blit_engine.$mode.sdc
if {![file readable $spef]} { check_fail $check_name "parasitics $spef are missing" }
read_spef $spef

if {![file readable $pin_list]} { check_fail $check_name "the list of changed pins $pin_list is missing" }
set channel [open $pin_list]
set pins [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

proc worst {side pin} {
    set paths [find_timing_paths -path_delay $side -through [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return none }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

set failed 0
foreach pin $pins {
    set setup [worst max $pin]
    set hold [worst min $pin]
    puts [format "PATH %-40s mode %-5s corner %s setup %8s hold %8s" $pin $mode $corner $setup $hold]
    foreach slack [list $setup $hold] {
        if {$slack ne "none" && $slack < 0} { set failed 1 }
    }
}
if {$failed} {
    puts "CHECK eco_paths FAIL negative"
    exit 1
}
puts "CHECK eco_paths PASS"
