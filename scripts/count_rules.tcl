# rule values of the installed kit
# Reserved M7 tracks are the kit's first M7 track and every fourth one after it, counted from the die's west edge.
# A block flow passes its own settings in RULES_SETTINGS, which set the same names.
set reserved_m7_offset 0.016
set reserved_m7_pitch 0.256
set clock_trunk_layers M5-M6
set padding_sites 1
set padding_min_signal_pins 5

# layout
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  error "no layout given: set CHECK_DB, or CHECK_DEF and CHECK_LEFS"
}
if {[info exists ::env(RULES_SETTINGS)]} {
  foreach settings $::env(RULES_SETTINGS) {
    source $settings
  }
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "the layout holds no block or no cells"
}
set dbu_per_micron [$block getDbUnitsPerMicron]
proc dbu {value} {
  expr {round($value * $::dbu_per_micron)}
}
set detail_limit [expr {[info exists ::env(RULES_DETAILS)] ? $::env(RULES_DETAILS) : 5}]
array set shown {}

proc report {rule text} {
  if {[incr ::shown($rule)] <= $::detail_limit} {
    puts "  $rule: $text"
  }
}

# the metal boxes of a via, placed
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# every shape of a net as {kind layer x1 y1 x2 y2}, kind being wire or via
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        lassign [$::shape getViaXY] x y
        foreach box [via_boxes $via $x $y] {
          lappend shapes [list via {*}$box]
        }
      } else {
        lappend shapes [list wire [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach placed [via_boxes $via $x $y] {
          lappend shapes [list via {*}$placed]
        }
      } else {
        lappend shapes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# clock network
# Clock sinks are pins of use CLOCK and the clock pins of macros. Walking back from them, a driver with a clock input
# (a clock gate) or with a single input (a buffer or an inverter) is a cell of the tree, and the walk goes on from
# that input. It stops at a port or at any other driver.
set tree_cells {}
set clock_nets {}
set pending {}
foreach inst [$block getInsts] {
  set is_macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ($is_macro && [string match -nocase clk* [$mterm getName]])} {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [dict exists $tree_cells $driver]} continue
  set clock_inputs {}
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend inputs $iterm
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_inputs $iterm
    }
  }
  if {[llength $clock_inputs] == 1} {
    set through [lindex $clock_inputs 0]
  } elseif {[llength $inputs] == 1 && ![[$driver getMaster] isBlock]} {
    set through [lindex $inputs 0]
  } else {
    continue
  }
  dict set tree_cells $driver 1
  lappend pending [$through getNet]
}

# trunk nets feed at least one cell of the tree; nets that feed only sinks are leaves
set trunk_nets {}
dict for {net unused} $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $tree_cells [$iterm getInst]]} {
      dict set trunk_nets $net 1
      break
    }
  }
}
puts "clock network: [dict size $clock_nets] nets, [dict size $tree_cells] tree cells, [dict size $trunk_nets] trunk nets"

# trunk layers
lassign [split $clock_trunk_layers -] trunk_bottom trunk_top
set trunk_low [[$tech findLayer $trunk_bottom] getRoutingLevel]
set trunk_high [[$tech findLayer $trunk_top] getRoutingLevel]
set routing_level {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_level [$layer getName] [$layer getRoutingLevel]
  }
}

# What a routed trunk net may hold: wires on the trunk layers, vias up to the top trunk layer, and wires below the trunk
# layers only where every point of them lies within one row height of a cell of the tree on that net or of the root
# port. Wires above the trunk layers never. Leaf nets into the flops and macros are not held to any layers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc access_windows {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[dict exists $::tree_cells [$iterm getInst]]} {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set windows {}
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $::row_height}] [expr {[$box yMin] - $::row_height}] \
      [expr {[$box xMax] + $::row_height}] [expr {[$box yMax] + $::row_height}]]
  }
  return $windows
}

# whether the windows together cover a wire along its length
proc covered {x1 y1 x2 y2 windows} {
  set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
  set spans {}
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$along_x && $y1 >= $wy1 && $y2 <= $wy2} {
      lappend spans [list $wx1 $wx2]
    } elseif {!$along_x && $x1 >= $wx1 && $x2 <= $wx2} {
      lappend spans [list $wy1 $wy2]
    }
  }
  set reach [expr {$along_x ? $x1 : $y1}]
  set end [expr {$along_x ? $x2 : $y2}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} break
    set reach [expr {max($reach, $high)}]
  }
  expr {$reach >= $end}
}

# reserved M7 tracks and clock trunk layers
# A shape takes a reserved track when it reaches into the width of a minimum wire drawn on that track.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set track_base [expr {[[$block getDieArea] xMin] + [dbu $reserved_m7_offset]}]
set track_pitch [dbu $reserved_m7_pitch]
set reserved_count 0
set trunk_count 0
foreach net [$block getNets] {
  set is_trunk [dict exists $trunk_nets $net]
  if {$is_trunk} {
    set windows [access_windows $net]
  }
  foreach item [net_shapes $net] {
    lassign $item kind layer x1 y1 x2 y2
    if {$layer eq "M7"} {
      set track [expr {$track_base + (($x2 + $half_width - $track_base - 1) / $track_pitch) * $track_pitch}]
      if {$track > $x1 - $half_width && $track < $x2 + $half_width} {
        incr reserved_count
        report reserved_m7_tracks [format "%s %s on the track at x %.3f, y %.3f to %.3f" [$net getName] $kind \
          [expr {double($track) / $dbu_per_micron}] [expr {double($y1) / $dbu_per_micron}] [expr {double($y2) / $dbu_per_micron}]]
      }
    }
    if {!$is_trunk} continue
    set level [dict get $routing_level $layer]
    if {$level > $trunk_high} {
      set problem "$kind on $layer"
    } elseif {$level >= $trunk_low || $kind eq "via"} {
      continue
    } elseif {[covered $x1 $y1 $x2 $y2 $windows]} {
      continue
    } else {
      set problem "wire on $layer away from the tree's pins"
    }
    incr trunk_count
    report clock_trunk_layers [format "%s %s at %.3f %.3f to %.3f %.3f" [$net getName] $problem \
      [expr {double($x1) / $dbu_per_micron}] [expr {double($y1) / $dbu_per_micron}] \
      [expr {double($x2) / $dbu_per_micron}] [expr {double($y2) / $dbu_per_micron}]]
  }
}

# pins of the block on reserved tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      set track [expr {$track_base + (([$box xMax] + $half_width - $track_base - 1) / $track_pitch) * $track_pitch}]
      if {$track > [$box xMin] - $half_width && $track < [$box xMax] + $half_width} {
        incr reserved_count
        report reserved_m7_tracks "pin [$bterm getName] on a reserved track"
      }
    }
  }
}

# padded masters
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        set clocked 1
      }
    }
    if {$clocked || $signals >= $padding_min_signal_pins} {
      dict set padded $master 1
    }
  }
}

# padding
# Fill and decap cells (class CORE SPACER) are left out: they go into the free sites after routing and carry no signal.
# A macro counts on every row that it covers.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap_needed [expr {$padding_sites * $site_width}]
set row_bottoms {}
foreach row [$block getRows] {
  lappend row_bottoms [[$row getBBox] yMin]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [dict exists $padded $master] $inst]
  if {[$master isBlock]} {
    foreach y $row_bottoms {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y $entry
      }
    }
  } else {
    dict lappend rows [$box yMin] $entry
  }
}
set padding_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set previous [lindex $cells 0]
  foreach cell [lrange $cells 1 end] {
    lassign $previous left_x left_end left_padded left_inst
    lassign $cell right_x right_end right_padded right_inst
    if {($left_padded || $right_padded) && $right_x - $left_end < $gap_needed} {
      incr padding_count
      report padding [format "%s and %s are %.3f um apart at y %.3f" [$left_inst getName] [$right_inst getName] \
        [expr {double($right_x - $left_end) / $dbu_per_micron}] [expr {double($y) / $dbu_per_micron}]]
    }
    if {$right_end > $left_end} {
      set previous $cell
    }
  }
}

# counts
puts "reserved_m7_tracks $reserved_count"
puts "clock_trunk_layers $trunk_count"
puts "padding $padding_count"
if {$reserved_count || $trunk_count || $padding_count} {
  exit 1
}
