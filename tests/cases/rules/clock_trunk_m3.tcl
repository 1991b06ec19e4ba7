# clock root net given an M3 run north of its port
set block [ord::get_db_block]
set port [$block findBTerm clk]
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set swire [odb::dbSWire_create [$port getNet] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] [expr {$x - 9}] 5000 [expr {$x + 9}] 25000 NONE
