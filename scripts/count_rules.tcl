# rule values of the installed kit
# Reserved M7 tracks are the kit's first M7 track and every fourth one after it, counted from the block's west edge.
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
proc microns {value} {
  expr {double($value) / $::dbu_per_micron}
}
proc setting {name default} {
  expr {[info exists ::env($name)] && [string trim $::env($name)] ne "" ? [string trim $::env($name)] : $default}
}

# the block in the database
# Without RULES_INSTANCE the database is the block itself. In a chip, the name is either a macro instance of the
# block or the hierarchical prefix under which its cells were flattened, with / or . after it.
set instance_name [string trimright [setting RULES_INSTANCE ""] /.]
set mode block
set block_insts {}
if {$instance_name ne ""} {
  set macro [$block findInst $instance_name]
  if {$macro ne "NULL" && [[$macro getMaster] isBlock]} {
    set mode macro
  } else {
    set length [string length $instance_name]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string equal -length $length $instance_name $name] && [string index $name $length] in {/ .}} {
        dict set block_insts $inst 1
      }
    }
    if {![dict size $block_insts]} {
      error "RULES_INSTANCE $instance_name is neither a macro instance nor the prefix of any cell"
    }
    set mode flat
  }
}

set detail_limit [setting RULES_DETAILS 5]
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

# the block's outline in the chip
# A flattened block has no outline of its own, so its region is the box around its cells and the wires of the nets
# that stay inside it.
proc grow {region box} {
  if {$region eq ""} {
    return $box
  }
  lassign $region x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]
}
proc overlaps {x1 y1 x2 y2} {
  if {$::region eq ""} {
    return 1
  }
  lassign $::region rx1 ry1 rx2 ry2
  expr {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1}
}
set region ""
if {$mode eq "macro"} {
  set box [$macro getBBox]
  set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
} elseif {$mode eq "flat"} {
  set flat_region ""
  dict for {inst unused} $block_insts {
    set box [$inst getBBox]
    set flat_region [grow $flat_region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$net isSpecial] || ![llength [$net getITerms]]} continue
    set inside 1
    foreach iterm [$net getITerms] {
      if {![dict exists $block_insts [$iterm getInst]]} {
        set inside 0
        break
      }
    }
    if {!$inside} continue
    foreach item [net_shapes $net] {
      set flat_region [grow $flat_region [lrange $item 2 end]]
    }
  }
  set region $flat_region
}

# reserved M7 tracks
# In a block the tracks are counted from its west edge. A macro's own tracks follow its placement, and the chip may
# name its own with RULES_M7_ORIGIN, the x of any one reserved track in the database's coordinates.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set band_half [expr {$half_width + [$m7 getSpacing]}]
set track_pitch [dbu $reserved_m7_pitch]
set turned 0
if {$mode eq "macro"} {
  set box [$macro getBBox]
  switch [$macro getOrient] {
    R0 - MX {
      set macro_track [expr {[$box xMin] + [dbu $reserved_m7_offset]}]
    }
    MY - R180 {
      set macro_track [expr {[$box xMax] - [dbu $reserved_m7_offset]}]
    }
    default {
      set macro_track [expr {[$box xMin] + [dbu $reserved_m7_offset]}]
      set turned 1
    }
  }
}
set origin [setting RULES_M7_ORIGIN ""]
if {$origin ne ""} {
  if {![string is double -strict $origin]} {
    error "RULES_M7_ORIGIN $origin is not a number of microns"
  }
  set track_base [dbu $origin]
} elseif {$mode eq "block"} {
  set track_base [expr {[[$block getDieArea] xMin] + [dbu $reserved_m7_offset]}]
} elseif {$mode eq "macro"} {
  set track_base $macro_track
} else {
  error "a flattened block needs RULES_M7_ORIGIN, the x of one of the chip's reserved M7 tracks"
}
set track_base [expr {$track_base - (($track_base / $track_pitch) * $track_pitch)}]

# the macro's M7 pins and obstructions, placed
set macro_m7 {}
if {$mode eq "macro"} {
  set box [$macro getBBox]
  set mirrored_x [expr {[$macro getOrient] in {MY R180}}]
  set mirrored_y [expr {[$macro getOrient] in {MX R180}}]
  set geometry [[$macro getMaster] getObstructions]
  foreach mterm [[$macro getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend geometry {*}[$mpin getGeometry]
    }
  }
  foreach item $geometry {
    if {[$item getTechLayer] ne $m7} continue
    if {$mirrored_x} {
      set x1 [expr {[$box xMax] - [$item xMax]}]
      set x2 [expr {[$box xMax] - [$item xMin]}]
    } else {
      set x1 [expr {[$box xMin] + [$item xMin]}]
      set x2 [expr {[$box xMin] + [$item xMax]}]
    }
    if {$mirrored_y} {
      set y1 [expr {[$box yMax] - [$item yMax]}]
      set y2 [expr {[$box yMax] - [$item yMin]}]
    } else {
      set y1 [expr {[$box yMin] + [$item yMin]}]
      set y2 [expr {[$box yMin] + [$item yMax]}]
    }
    lappend macro_m7 [list $x1 $y1 $x2 $y2]
  }
}
proc on_macro_metal {x1 y1 x2 y2} {
  foreach placed $::macro_m7 {
    lassign $placed px1 py1 px2 py2
    if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
      return 1
    }
  }
  return 0
}

# whether a shape reaches into the width of a minimum wire drawn on a reserved track, or into a wider band around it
proc takes_track {x1 x2 {reach ""}} {
  if {$reach eq ""} {
    set reach $::half_width
  }
  set track [expr {$::track_base + (($x2 + $reach - $::track_base - 1) / $::track_pitch) * $::track_pitch}]
  if {$track > $x1 - $reach && $track < $x2 + $reach} {
    return $track
  }
  return ""
}

# whether a chip shape keeps to the band that the block leaves free around a reserved track
proc in_band {x1 x2} {
  set centre [expr {($x1 + $x2) / 2}]
  set track [expr {$::track_base + round(double($centre - $::track_base) / $::track_pitch) * $::track_pitch}]
  expr {$x1 >= $track - $::band_half && $x2 <= $track + $::band_half}
}

switch $mode {
  block {
    puts "block [$block getName]"
  }
  macro {
    puts [format "block %s: macro %s %s at %.3f %.3f" $instance_name [[$macro getMaster] getName] [$macro getOrient] \
      [microns [lindex $region 0]] [microns [lindex $region 1]]]
  }
  flat {
    puts [format "block %s: %d instances flattened in, region %.3f %.3f to %.3f %.3f" $instance_name [dict size $block_insts] \
      {*}[lmap value $region {microns $value}]]
  }
}
puts [format "reserved M7 tracks at x = %.3f + k * %.3f" [microns $track_base] $reserved_m7_pitch]

# clock network
# Clock sinks are pins of use CLOCK and the clock pins of macros. Walking back from them, a driver with a clock input
# (a clock gate) or with a single input (a buffer or an inverter) is a cell of the tree, and the walk goes on from
# that input. It stops at a port or at any other driver, and in a chip at the first cell outside the block.
proc in_block {inst} {
  expr {$::mode eq "block" || [dict exists $::block_insts $inst]}
}
set tree_cells {}
set clock_nets {}
set pending {}
if {$mode ne "macro"} {
  foreach inst [$block getInsts] {
    if {![in_block $inst]} continue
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
  if {$driver eq "NULL" || [dict exists $tree_cells $driver] || ![in_block $driver]} continue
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
if {$mode ne "macro"} {
  puts "clock network: [dict size $clock_nets] nets, [dict size $tree_cells] tree cells, [dict size $trunk_nets] trunk nets"
}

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
# A flattened block has lost its ports, so a trunk net driven from the chip may also use the strip of one row height
# inside the edge of the block's region, where the port's access wire was.
if {$mode ne "macro"} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
}
proc access_windows {net} {
  set boxes {}
  set from_chip 1
  foreach iterm [$net getITerms] {
    if {[dict exists $::tree_cells [$iterm getInst]]} {
      lappend boxes [[$iterm getInst] getBBox]
    }
    if {[$iterm isOutputSignal] && [in_block [$iterm getInst]]} {
      set from_chip 0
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
  if {$from_chip && $::region ne ""} {
    lassign $::region x1 y1 x2 y2
    set reach $::row_height
    lappend windows [list $x1 $y1 [expr {$x1 + $reach}] $y2] [list [expr {$x2 - $reach}] $y1 $x2 $y2] \
      [list $x1 $y1 $x2 [expr {$y1 + $reach}]] [list $x1 [expr {$y2 - $reach}] $x2 $y2]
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

# M7 shapes and clock trunk layers
# Over a chip's block, nets and supplies of the block must leave the reserved tracks free, and chip nets must keep to
# them. Over a macro every shape in the database is the chip's, and one off the reserved tracks counts only where it
# meets the abstract's M7, so that chip wires over the keep-out stand.
proc owner {net} {
  if {$::mode eq "block"} {
    return block
  }
  if {$::mode eq "flat"} {
    if {[$net getSigType] in {POWER GROUND}} {
      return block
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $::block_insts [$iterm getInst]]} {
        return block
      }
    }
  }
  return chip
}
set reserved_count 0
set trunk_count 0
foreach net [$block getNets] {
  set is_trunk [dict exists $trunk_nets $net]
  if {$is_trunk} {
    set windows [access_windows $net]
  }
  set net_owner ""
  foreach item [net_shapes $net] {
    lassign $item kind layer x1 y1 x2 y2
    if {![overlaps $x1 $y1 $x2 $y2]} continue
    if {$layer eq "M7"} {
      if {$net_owner eq ""} {
        set net_owner [owner $net]
      }
      set where [format "x %.3f, y %.3f to %.3f" [microns [expr {($x1 + $x2) / 2}]] [microns $y1] [microns $y2]]
      if {$net_owner eq "block"} {
        set track [takes_track $x1 $x2]
        if {$track ne ""} {
          incr reserved_count
          report reserved_m7_tracks [format "%s %s on the track at x %.3f, y %.3f to %.3f" [$net getName] $kind \
            [microns $track] [microns $y1] [microns $y2]]
        }
      } elseif {![in_band $x1 $x2] && ($mode eq "flat" || [on_macro_metal $x1 $y1 $x2 $y2])} {
        incr reserved_count
        report reserved_m7_tracks "chip net [$net getName] $kind off the reserved tracks over the block at $where"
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
      [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  }
}

# pins of the block on reserved tracks
if {$mode eq "block"} {
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        if {[takes_track [$box xMin] [$box xMax]] ne ""} {
          incr reserved_count
          report reserved_m7_tracks "pin [$bterm getName] on a reserved track"
        }
      }
    }
  }
}

# the macro's placement and abstract
# Its own reserved tracks must fall on the chip's, which a turned macro or one off by part of the group pitch breaks.
# Its M7 pins and obstructions, placed, must leave every reserved track over it free, with a spacing on each side.
if {$mode eq "macro"} {
  if {$turned} {
    incr reserved_count
    report reserved_m7_tracks "$instance_name is placed [$macro getOrient], so its reserved tracks run across the chip's M7"
  } elseif {($macro_track - $track_base) % $track_pitch} {
    incr reserved_count
    report reserved_m7_tracks [format "%s has its reserved tracks %.3f um east of the chip's" $instance_name \
      [microns [expr {($macro_track - $track_base) % $track_pitch}]]]
  }
  foreach placed $macro_m7 {
    lassign $placed x1 y1 x2 y2
    set track [takes_track $x1 $x2 $band_half]
    if {$track ne ""} {
      incr reserved_count
      report reserved_m7_tracks [format "%s abstract holds M7 from x %.3f to %.3f over the track at x %.3f" \
        $instance_name [microns $x1] [microns $x2] [microns $track]]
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
set padding_count 0
if {$mode ne "macro"} {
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
    if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced] || ![in_block $inst]} continue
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
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set previous [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      lassign $previous left_x left_end left_padded left_inst
      lassign $cell right_x right_end right_padded right_inst
      if {($left_padded || $right_padded) && $right_x - $left_end < $gap_needed} {
        incr padding_count
        report padding [format "%s and %s are %.3f um apart at y %.3f" [$left_inst getName] [$right_inst getName] \
          [microns [expr {$right_x - $left_end}]] [microns $y]]
      }
      if {$right_end > $left_end} {
        set previous $cell
      }
    }
  }
}

# counts
# A macro's clock tree and cells are not in the chip's database, so those two rules are counted on the block's own.
puts "reserved_m7_tracks $reserved_count"
if {$mode eq "macro"} {
  puts "clock_trunk_layers not counted, $instance_name is a macro"
  puts "padding not counted, $instance_name is a macro"
} else {
  puts "clock_trunk_layers $trunk_count"
  puts "padding $padding_count"
}
if {$reserved_count || $trunk_count || $padding_count} {
  exit 1
}
