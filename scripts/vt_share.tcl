# Share of SLVT cells among the standard cells, at most 32 percent

set check_name vt_share
set check_timing_views 0
source [file join [file dirname [info script]] check_design.tcl]
set maximum_pct [check_setting CHECK_MAX_PCT 32]

# Cells by kind
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) are
# physical only and left out, as are the register files. Tie cells count.
# Unused spare cells (instances named spare_, their tie cells included) are
# left out as well. They are all LVT, so counting them would lower the share.
set counted 0
set slvt 0
set excluded [dict create fill_decap 0 tap 0 macro 0 spare 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
    } elseif {[string match spare_* [$inst getName]]} {
        dict incr excluded spare
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
        dict incr excluded fill_decap
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr excluded tap
    } else {
        incr counted
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
}

if {$counted == 0} {
    check_fail $check_name "no standard cells in $check_def"
}
set share [expr {100.0 * $slvt / $counted}]
puts "$check_name: $slvt SLVT cells of $counted standard cells in $check_def"
puts "$check_name: left out [dict get $excluded fill_decap] fill and decap cells,\
    [dict get $excluded tap] taps, [dict get $excluded spare] spare cells and [dict get $excluded macro] register files"
set figure [format %.1f%% $share]
if {$share > $maximum_pct} {
    puts "CHECK $check_name FAIL $figure"
    exit 1
}
puts "CHECK $check_name PASS $figure"
exit 0
