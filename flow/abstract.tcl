source [file join [file dirname [info script]] settings.tcl]
source $kit_dir/reserved_m7.tcl

read_db $build_dir/11_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_x [$die xMin]
set die_y [$die yMin]

proc microns {value} {
  set text [format %.4f [expr {double($value) / $::units}]]
  set text [string trimright [string trimright $text 0] .]
  expr {$text eq "-0" ? "0" : $text}
}

# rectangles relative to the die's lower left corner
proc rect_line {indent box} {
  lassign $box x1 y1 x2 y2
  set x1 [microns [expr {$x1 - $::die_x}]]
  set y1 [microns [expr {$y1 - $::die_y}]]
  set x2 [microns [expr {$x2 - $::die_x}]]
  set y2 [microns [expr {$y2 - $::die_y}]]
  return "[string repeat { } $indent]RECT $x1 $y1 $x2 $y2 ;"
}

# region arithmetic
# The region is cut into slabs at every edge of its boxes, in x or in y, and an interval that runs on through the next
# slab is extended rather than started again. Of the two cuts, the one with fewer rectangles is written.
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc subtract_intervals {intervals cuts} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} continue
      if {$cut_low > $low} {
        lappend result [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$high > $low} {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc region_rects {boxes cuts vertical} {
  if {!$vertical} {
    set boxes [lmap box $boxes {lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2}]
    set cuts [lmap box $cuts {lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2}]
  }
  set edges {}
  foreach box [concat $boxes $cuts] {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set slab_count [expr {[llength $edges] - 1}]
  for {set i 0} {$i < $slab_count} {incr i} {
    set covered($i) {}
    set removed($i) {}
  }
  foreach kind {covered removed} list [list $boxes $cuts] {
    foreach box $list {
      lassign $box x1 y1 x2 y2
      if {$x2 <= $x1 || $y2 <= $y1} continue
      set first [lsearch -exact -integer -sorted $edges $x1]
      set last [lsearch -exact -integer -sorted $edges $x2]
      for {set i $first} {$i < $last} {incr i} {
        lappend ${kind}($i) [list $y1 $y2]
      }
    }
  }
  set rects {}
  set open {}
  for {set i 0} {$i <= $slab_count} {incr i} {
    if {$i < $slab_count} {
      set intervals [subtract_intervals [merge_intervals $covered($i)] [merge_intervals $removed($i)]]
      set x [lindex $edges $i]
    } else {
      set intervals {}
      set x [lindex $edges end]
    }
    set next {}
    foreach interval $intervals {
      if {[dict exists $open $interval]} {
        dict set next $interval [dict get $open $interval]
      } else {
        dict set next $interval $x
      }
    }
    dict for {interval start} $open {
      if {![dict exists $next $interval] || $i == $slab_count} {
        lassign $interval y1 y2
        lappend rects [list $start $y1 $x $y2]
      }
    }
    set open $next
  }
  if {!$vertical} {
    set rects [lmap box $rects {lassign $box y1 x1 y2 x2; list $x1 $y1 $x2 $y2}]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

proc fewest_rects {boxes cuts} {
  set across [region_rects $boxes $cuts 1]
  set along [region_rects $boxes $cuts 0]
  expr {[llength $along] < [llength $across] ? $along : $across}
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# routing layers
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# supply shapes, wires and via metal alike
foreach layer $layers {
  set supply_shapes($layer) {}
}
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set net_shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach placed [via_boxes $via $x $y] {
          lappend net_shapes [list via {*}$placed]
        }
      } else {
        lappend net_shapes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $net_shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {[info exists supply_shapes($layer)]} {
      lappend supply_shapes($layer) [list $x1 $y1 $x2 $y2]
    }
  }

  # supply pins are the net's straps on its top layer
  if {[$net getSigType] ni {POWER GROUND}} continue
  set top_level 0
  foreach shape $net_shapes {
    set level [[$tech findLayer [lindex $shape 1]] getRoutingLevel]
    if {$level > $top_level} {
      set top_level $level
      set top_layer [lindex $shape 1]
    }
  }
  set straps {}
  foreach shape $net_shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "wire" && [[$tech findLayer $layer] getRoutingLevel] == $top_level} {
      lappend straps [list $x1 $y1 $x2 $y2]
    }
  }
  if {![llength $straps]} {
    error "supply net [$net getName] has no straps"
  }
  dict set supply_pins [$net getName] [list $top_layer [lsort -unique $straps]]
}
set supply_layer [lindex [dict values $supply_pins] 0 0]

# signal pins
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "pin [$bterm getName] has no shape"
  }
  dict set signal_pins [$bterm getName] $boxes
}

# pin access
# Each pin keeps an opening from the die edge to its inner face, one spacing wider than the pin on each side, so that
# the top's wire reaches it without touching an obstruction. Openings are never joined, because the router runs the
# block's own wires on the free tracks between the pins, right up to the edge.
set openings {}
dict for {name boxes} $signal_pins {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set space [[$tech findLayer $layer] getSpacing]
    if {$x1 == [$die xMin]} {
      set window [list $x1 [expr {$y1 - $space}] $x2 [expr {$y2 + $space}]]
    } elseif {$x2 == [$die xMax]} {
      set window [list $x1 [expr {$y1 - $space}] $x2 [expr {$y2 + $space}]]
    } elseif {$y1 == [$die yMin] || $y2 == [$die yMax]} {
      set window [list [expr {$x1 - $space}] $y1 [expr {$x2 + $space}] $y2]
    } else {
      error "pin $name is not on the die edge"
    }
    dict lappend openings $layer $window
  }
}

# keep-out
# The cut-out is the block's own routing obstructions, which the floorplan places over the keep-out on every signal
# layer, so the abstract follows the layout rather than the settings.
set keepout_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $keepout_layers {
  if {![dict exists $keepout_boxes $layer]} {
    error "no keep-out obstruction on $layer"
  }
}

# reserved M7 tracks
# The band left free is the track with a minimum wire on it and one spacing on each side.
set m7 [$tech findLayer M7]
set band_half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set track_pitch [expr {round($reserved_m7_pitch * $units)}]
set reserved_bands {}
for {set track [expr {[$die xMin] + round($reserved_m7_offset * $units)}]} {$track - $band_half < [$die xMax]} {incr track $track_pitch} {
  lappend reserved_bands [list [expr {$track - $band_half}] [$die yMin] [expr {$track + $band_half}] [$die yMax]]
}

# obstructions by layer
# Signal layers are closed over the whole die, since the edge margin holds the pins' own wires and the rail ends. The
# supply layers above them show their real shapes, less the pins, and cross the keep-out as they are.
set signal_top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set cuts {}
  if {[dict exists $openings $layer]} {
    lappend cuts {*}[dict get $openings $layer]
  }
  if {[dict exists $keepout_boxes $layer]} {
    lappend cuts {*}[dict get $keepout_boxes $layer]
  }
  if {$layer eq "M7"} {
    lappend cuts {*}$reserved_bands
  }
  if {[$tech_layer getRoutingLevel] <= $signal_top_level} {
    set obstructions($layer) [fewest_rects [list $die_box] $cuts]
  } else {
    if {$layer eq $supply_layer} {
      dict for {name pin} $supply_pins {
        lappend cuts {*}[lindex $pin 1]
      }
    }
    set obstructions($layer) [fewest_rects $supply_shapes($layer) $cuts]
  }
}

# abstract
set path [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$build_dir/views/trq.lef"}]
file mkdir [file dirname $path]
set lef [open $path w]
puts $lef "# generated by flow/abstract.tcl from the final layout, do not edit"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [expr {[$die xMax] - [$die xMin]}]] BY [microns [expr {[$die yMax] - [$die yMin]}]] ;"
puts $lef "  SYMMETRY X Y ;"

foreach name [lsort -dictionary [dict keys $signal_pins]] {
  set bterm [$block findBTerm $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  foreach box [dict get $signal_pins $name] {
    puts $lef "      LAYER [lindex $box 0] ;"
    puts $lef [rect_line 8 [lrange $box 1 end]]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

dict for {name pin} $supply_pins {
  lassign $pin layer straps
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [[$block findNet $name] getSigType] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $layer ;"
  foreach box [lsort -integer -index 0 $straps] {
    puts $lef [rect_line 8 $box]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Signal layer obstructions carry the minimum width as their design rule width. Taken as drawn, every one of them is
# wide metal, which would hold the top's wires at the wide spacing (72 nm on M4 and M7) from the pins and the reserved
# tracks, although the block's metal next to them is minimum width, as the abstract check confirms.
puts $lef "  OBS"
foreach layer $layers {
  if {![llength $obstructions($layer)]} continue
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getRoutingLevel] <= $signal_top_level} {
    puts $lef "    LAYER $layer DESIGNRULEWIDTH [microns [$tech_layer getWidth]] ;"
  } else {
    puts $lef "    LAYER $layer ;"
  }
  foreach box $obstructions($layer) {
    puts $lef [rect_line 6 $box]
  }
  puts "obstructions $layer [llength $obstructions($layer)]"
}
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
puts "abstract written to $path"
