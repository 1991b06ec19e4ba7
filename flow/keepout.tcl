# keep-out square
# The chip's process monitor takes the south-west corner. Rows are cut back so that no cell, tap or rail can reach it, including the row whose lower rail lies on its top edge, and M1 to M7 are closed to block wires.
set keepout_side [expr {$keepout_share * $die_height}]
set keepout_box [list 0 0 [dbu $keepout_side] [dbu $keepout_side]]
set keepout_edge [expr {ceil(($keepout_side - $core_margin) / $site_width) * $site_width + $core_margin}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] > [lindex $keepout_box 3]} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - int(round(($keepout_edge - [microns $x]) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [dbu $keepout_edge] $y $orient HORIZONTAL $count [$site getWidth]
}
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}
