# flattened block with an M3 run on the clock root net, north of the former port
source [file join [file dirname [info script]] chip_flattened.tcl]
set net [$block findNet u_trq/clk]
set swire [odb::dbSWire_create $net ROUTED]
set x [expr {round(135.180 * $units)}]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] [expr {$x - 9}] [expr {20 * $units}] [expr {$x + 9}] [expr {40 * $units}] NONE
