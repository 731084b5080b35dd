# Placed design as DEF and as netlists, run in the results folder

read_db 3_place.odb
write_def 3_place.def
write_verilog -remove_cells {TAPCELL*} 3_place_scan.v

# Functional netlist
# scan_out is driven only once the chains are stitched, so the copy that is
# compared with the RTL leaves those ports out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} 3_place.v
