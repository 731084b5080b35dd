# After global placement: the scan chains, then the port drivers

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ports.tcl]
set_port_drivers
