# After the floorplan: scan flops, then the pins from the pin plan

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pins.tcl]
