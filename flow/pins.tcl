# pin frame
# Every signal pin keeps the layer, shape and place that it had in release 1.1, so that the chip takes the
# block as a drop-in. The frame lists every port once, and a port missing from it stops the floorplan.
set block [ord::get_db_block]
set frame [open [file join [file dirname [info script]] pin_frame.txt]]
set framed {}
foreach line [split [read $frame] \n] {
  if {$line eq {} || [string index $line 0] eq "#"} continue
  lassign $line name layer x_low y_low x_high y_high
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin frame entry $name is not a port"
  }
  set center [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
  set size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  place_pin -pin_name $name -layer $layer -location $center -pin_size $size
  dict set framed $name 1
}
close $frame

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $framed [$bterm getName]]} {
    error "port [$bterm getName] is not in the pin frame"
  }
}
puts "pins placed from the frame: [dict size $framed]"
