# flattened block with an inverter moved against a scan flop
set here [file dirname [info script]]
source [file join $here chip_flattened.tcl]
source [file join $here cell_beside_flop.tcl]
