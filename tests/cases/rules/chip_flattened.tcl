# routed block flattened into a chip under u_trq
# The chip's die reaches 40.064 um west of the block, a multiple of the M7 pitch but not of the reserved group, so
# tracks counted from the chip's own edge miss the block's reserved ones. The chip reserves x = -39.920 + k * 0.256.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix u_trq
set clock_nets {}
foreach port {clk in_clk} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}

foreach inst [$block getInsts] {
  $inst rename $prefix/[$inst getName]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net rename $prefix/[$net getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}
$block setDieArea [odb::Rect [expr {round(-40.064 * $units)}] [expr {-30 * $units}] [expr {330 * $units}] [expr {230 * $units}]]

# chip clock drivers west of the block
set row 0
dict for {port net} $clock_nets {
  set chip_net [odb::dbNet_create $block chip_$port]
  set chip_port [odb::dbBTerm_create $chip_net chip_$port]
  $chip_port setIoType INPUT
  $chip_port setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] u_chip_${port}_buffer]
  $buffer setLocation [expr {-20 * $units}] [expr {(10 + 40 * [incr row]) * $units}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chip_net
  [$buffer findITerm Y] connect $net
}

# chip wires
# Three cross the block on reserved tracks. The fourth runs west of the block on a track that would be a block track
# over it.
set m7 [[ord::get_db_tech] findLayer M7]
proc chip_wire {name x y1 y2} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $::m7 ROUTED
  $encoder addPoint [expr {round($x * $::units)}] [expr {round($y1 * $::units)}]
  $encoder addPoint [expr {round($x * $::units)}] [expr {round($y2 * $::units)}]
  $encoder end
}
chip_wire chip_bus_0 [expr {-39.920 + 180 * 0.256}] -20 220
chip_wire chip_bus_1 [expr {-39.920 + 600 * 0.256}] -20 220
chip_wire chip_bus_2 [expr {-39.920 + 1100 * 0.256}] -20 220
chip_wire chip_bus_3 [expr {-39.920 + 60 * 0.256 + 0.064}] -20 220
