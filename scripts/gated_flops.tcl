# Share of flops clocked through a clock gate, at least 90 percent

set check_name gated_flops
source [file join [file dirname [info script]] check_design.tcl]
set minimum_pct [check_setting CHECK_MIN_PCT 90]

# The cell that drives a net, skipping buffers and inverters of the tree
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Enable of a gate that can never close
proc constant_enable {gate} {
    set enable [$gate findITerm ENA]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { return 1 }
    set source [clock_source [$enable getNet]]
    expr {$source ne "" && [string match TIE* [[$source getMaster] getName]]}
}

# Flops by clock source
# Edge-triggered registers only: the clock gates' own latches and the
# register files are not flops. Unused spare flops (instances named spare_)
# are left out too, because their clock pins are tied low and they would
# count as ungated.
set flops [all_registers -edge_triggered -cells]
set total 0
set gated 0
set spare_flops 0
set ungated_examples {}
set open_gates {}
foreach cell $flops {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr total
    set clock_pin [$inst findITerm CLK]
    set source [expr {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ? "" : [clock_source [$clock_pin getNet]]}]
    if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} {
        if {[constant_enable $source]} {
            lappend open_gates [$source getName]
        } else {
            incr gated
            continue
        }
    }
    if {[llength $ungated_examples] < 10} { lappend ungated_examples "[$inst getName] ($master)" }
}

if {$total == 0} {
    check_fail $check_name "no flops found in $check_def"
}
set open_gates [lsort -unique $open_gates]
set share [expr {100.0 * $gated / $total}]
puts "$check_name: $gated of $total flops behind a clock gate in $check_def"
puts "$check_name: [llength $open_gates] gates with a constant enable count as ungated"
puts "$check_name: $spare_flops spare flops left out"
foreach example $ungated_examples {
    puts "$check_name: ungated $example"
}
set figure [format %.1f%% $share]
if {$share < $minimum_pct} {
    puts "CHECK $check_name FAIL $figure"
    exit 1
}
puts "CHECK $check_name PASS $figure"
exit 0
