# A stage's database as DEF and netlists, run in the results folder

set stage $::env(BLIT_STAGE)
read_db $stage.odb
if {$stage ne "1_synth"} {
    write_def $stage.def
    write_verilog -remove_cells {TAPCELL*} ${stage}_scan.v
}

# Functional netlist
# scan_out is driven only once the chains are stitched, so the copy that is
# compared with the RTL leaves those ports out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $stage.v
