# chip wire across the flattened block on a track of the block's own
source [file join [file dirname [info script]] chip_flattened.tcl]
chip_wire chip_bus_4 [expr {-39.920 + 500 * 0.256 + 0.128}] -20 220
