# output valid rerouted along a reserved M7 track
set block [ord::get_db_block]
set net [[$block findBTerm out_valid] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set x [expr {[[$block getDieArea] xMin] + round(($reserved_m7_offset + 400 * $reserved_m7_pitch) * [$block getDbUnitsPerMicron])}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x 50000
$encoder addPoint $x 80000
$encoder end
