# largest M4 obstruction left out, so the block's wires lie outside
set lines [split $abstract_text \n]
set in_obstructions 0
set layer ""
set largest -1
set largest_area 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$in_obstructions && $layer eq "M4" && [regexp {RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$area > $largest_area} {
      set largest $index
      set largest_area $area
    }
  }
}
if {$largest < 0} {
  error "the abstract has no M4 obstruction"
}
set abstract_text [join [lreplace $lines $largest $largest] \n]
