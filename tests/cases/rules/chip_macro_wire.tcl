# chip wire across the macro on one of the block's own tracks
set block [ord::get_db_block]
set net [odb::dbNet_create $block chip_bus_off]
set x [expr {round((0.144 + 500 * 0.256 + 0.064) * [$block getDbUnitsPerMicron])}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x 10000
$encoder addPoint $x 250000
$encoder end
