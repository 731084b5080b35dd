# Libraries and layout of the blit engine for the own checks

proc check_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc check_fail {check message {figure no-run}} {
    puts "$check: $message"
    puts "CHECK $check FAIL $figure"
    exit 1
}

# Functional constraints of the grade under check, named by CHECK_SDC
# A check has no default grade, so that none is timed or priced at the
# other grade's period by mistake.
proc grade_constraints {} {
    global check_name
    set sdc [check_setting CHECK_SDC ""]
    if {$sdc eq "" || ![file readable $sdc]} {
        check_fail $check_name "functional constraints '$sdc' are unreadable (CHECK_SDC)"
    }
    return $sdc
}

set platform [check_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set results [check_setting CHECK_RESULTS build/orfs/results/asap7/blit_engine/base]
set check_def [check_setting CHECK_DEF $results/6_final.def]

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# Timing views of one corner
# SS is the slow corner, FF the fast one and TT the typical one.
set corner [check_setting CHECK_CORNER SS]
set nldm $platform/lib/NLDM
if {![info exists check_timing_views] || $check_timing_views} {
    foreach flavour {LVT SLVT} {
        foreach library [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_${corner}_nldm_*.lib.gz] {
            read_liberty $library
        }
        read_liberty [glob $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty $nldm/$macro.lib
    }
}

# Layout
if {![file readable $check_def]} {
    check_fail $check_name "layout $check_def is missing"
}
read_def $check_def
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_fail $check_name "layout $check_def holds no instances"
}
