source [file join [file dirname [info script]] settings.tcl]
file mkdir $kit_dir

# reserved M7 tracks
# Every fourth M7 track is left to the chip's own routing, so the copy of the track file defines only the other three of each four.
set source [open $platform_dir/openRoad/make_tracks.tcl]
set lines [split [read $source] \n]
close $source
set tracks [open $kit_dir/make_tracks.tcl w]
foreach line $lines {
  if {[regexp {^make_tracks M7 -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} $line -> x_offset x_pitch y_offset y_pitch]} {
    set group_pitch [expr {$x_pitch * $reserved_m7_every}]
    for {set k 1} {$k < $reserved_m7_every} {incr k} {
      set offset [expr {$x_offset + $k * $x_pitch}]
      puts $tracks [format "make_tracks M7 -x_offset %.3f -x_pitch %.3f -y_offset %s -y_pitch %s" $offset $group_pitch $y_offset $y_pitch]
    }
    set reserved [open $kit_dir/reserved_m7.tcl w]
    puts $reserved [format "set reserved_m7_offset %.3f\nset reserved_m7_pitch %.3f\nset m7_track_pitch %.3f" $x_offset $group_pitch $x_pitch]
    close $reserved
  } else {
    puts $tracks $line
  }
}
close $tracks

# clock trunk layers
set clock [open $kit_dir/clock_layers.tcl w]
puts $clock "set_routing_layers -clock $clock_trunk_layers"
puts $clock "set_wire_rc -clock -layer [lindex [split $clock_trunk_layers -] 0]"
close $clock
