# reset synchronizers
# The reset ports have their port budget and then the rest of one core period to reach the
# synchronizers that sample them. Placement pulls the synchronizers toward their loads, which
# left u_in_side_rst_sync 190 um from in_rst_n in run grade-base, so each synchronizer's cells are
# moved to the core edge beside its port here. Detailed placement puts them on free sites.
set block [ord::get_db_block]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

foreach {port prefixes} $reset_syncs {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin] + [dbu $reset_sync_inset]), [$core xMax] - [dbu $reset_sync_inset])}]
  set y [expr {min(max($pin_y, [$core yMin] + [dbu $reset_sync_inset]), [$core yMax] - [dbu $reset_sync_inset])}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]

  set moved 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
  if {$moved == 0} {
    error "no synchronizer cells found for $port ($prefixes)"
  }
  puts [format "reset synchronizers of %s: %d cells at %.3f %.3f" $port $moved [microns $x] [microns $y]]
}
