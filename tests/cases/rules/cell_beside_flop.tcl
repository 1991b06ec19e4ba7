# inverter moved against the east side of a scan flop
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists flop] && [string match SDFH* $name]} {
    set flop $inst
  }
  if {![info exists inverter] && [string match INVx1_* $name]} {
    set inverter $inst
  }
}
set box [$flop getBBox]
$inverter setOrient [$flop getOrient]
$inverter setLocation [$box xMax] [$box yMin]
