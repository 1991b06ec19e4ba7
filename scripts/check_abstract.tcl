foreach name {CHECK_DB CHECK_LEF RULES_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach settings $::env(RULES_SETTINGS) {
  source $settings
}
foreach name {keepout_share keepout_layers reserved_m7_offset reserved_m7_pitch} {
  if {![info exists $name]} {
    error "the settings do not give $name"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "the layout holds no block or no cells"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# abstract
# A spoiled case edits the text before it is read, and the edited copy is what the library reader sees.
set source [open $::env(CHECK_LEF)]
set abstract_text [read $source]
close $source
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set channel [file tempfile scratch_lef abstract.lef]
puts -nonewline $channel $abstract_text
close $channel
read_lef -library $scratch_lef
file delete $scratch_lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster [$block getName]]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "the abstract has no macro [$block getName]"
}

set fail_count 0
set detail_limit [expr {[info exists ::env(ABSTRACT_DETAILS)] ? $::env(ABSTRACT_DETAILS) : 5}]
array set shown {}
proc fail {rule text} {
  incr ::fail_count
  if {[incr ::shown($rule)] <= $::detail_limit} {
    puts "FAIL $rule: $text"
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc box_text {layer x1 y1 x2 y2} {
  return "$layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
}

# outline
if {[$master getType] ne "BLOCK"} {
  fail outline "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail outline "size [microns [$master getWidth]] by [microns [$master getHeight]], die [microns [$die dx]] by [microns [$die dy]]"
}

# abstract shapes by layer, in die coordinates
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
    set allowed([$layer getName]) {}
  }
}
set offset_x [$die xMin]
set offset_y [$die yMin]
set abstract_shapes {}
set obstruction_count 0
set rule_widths {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  set shape [list [$layer getName] [expr {[$box xMin] + $offset_x}] [expr {[$box yMin] + $offset_y}] \
    [expr {[$box xMax] + $offset_x}] [expr {[$box yMax] + $offset_y}]]
  lappend abstract_shapes [list obstruction {*}$shape]
  incr obstruction_count
  dict lappend rule_widths [$layer getName] [$box getDesignRuleWidth]
}
dict for {name widths} $rule_widths {
  if {[::tcl::mathfunc::min {*}$widths] < 0} {
    set design_rule_width($name) -1
  } else {
    set design_rule_width($name) [::tcl::mathfunc::max {*}$widths]
  }
}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set shape [list [$layer getName] [expr {[$box xMin] + $offset_x}] [expr {[$box yMin] + $offset_y}] \
        [expr {[$box xMax] + $offset_x}] [expr {[$box yMax] + $offset_y}]]
      lappend abstract_shapes [list "pin [$mterm getName]" {*}$shape]
      dict lappend pin_shapes [$mterm getName] $shape
    }
  }
}
foreach item $abstract_shapes {
  lassign $item owner layer x1 y1 x2 y2
  lappend allowed($layer) [list $x1 $y1 $x2 $y2]
}

# pins against the block's terminals
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail pins "terminal $name has no pin"
    continue
  }
  incr pin_count
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail pins "pin $name is [$mterm getIoType] [$mterm getSigType], the terminal [$bterm getIoType] [$bterm getSigType]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni [dict get $pin_shapes $name]} {
        fail pins "terminal $name has [box_text {*}$shape], which its pin lacks"
      }
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail pins "pin [$mterm getName] has no terminal"
  }
}

# reserved M7 tracks and keep-out
# A reserved track needs room for a minimum wire on it and one spacing on each side.
set m7 [$tech findLayer M7]
set band_half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set track_base [expr {[$die xMin] + round($reserved_m7_offset * $units)}]
set track_pitch [expr {round($reserved_m7_pitch * $units)}]
set keepout_side [expr {round($keepout_share * [$die dy])}]
set keepout [list [$die xMin] [$die yMin] [expr {[$die xMin] + $keepout_side}] [expr {[$die yMin] + $keepout_side}]]
foreach item $abstract_shapes {
  lassign $item owner layer x1 y1 x2 y2
  if {$layer eq "M7"} {
    set track [expr {$track_base + int(ceil(double($x1 - $band_half - $track_base + 1) / $track_pitch)) * $track_pitch}]
    if {$track - $band_half < $x2} {
      fail reserved_m7 "$owner [box_text $layer $x1 $y1 $x2 $y2] on the track at x [microns $track]"
    }
  }
  lassign $keepout kx1 ky1 kx2 ky2
  if {$layer in $keepout_layers && $x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
    fail keepout "$owner [box_text $layer $x1 $y1 $x2 $y2]"
  }
}

# coverage by layer
# The union of obstructions and pins is cut into slabs at every x edge, each with its merged y intervals, so a shape is
# looked up by bisection.
foreach layer $layers {
  set edges {}
  foreach box $allowed($layer) {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    lappend slabs {}
  }
  foreach box $allowed($layer) {
    lassign $box x1 y1 x2 y2
    set first [lsearch -exact -integer -sorted $edges $x1]
    set last [lsearch -exact -integer -sorted $edges $x2]
    for {set i $first} {$i < $last} {incr i} {
      lset slabs $i [concat [lindex $slabs $i] [list [list $y1 $y2]]]
    }
  }
  set lows {}
  set highs {}
  foreach intervals $slabs {
    set low_list {}
    set high_list {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if {[llength $high_list] && $low <= [lindex $high_list end]} {
        lset high_list end [expr {max([lindex $high_list end], $high)}]
      } else {
        lappend low_list $low
        lappend high_list $high
      }
    }
    lappend lows $low_list
    lappend highs $high_list
  }
  set slab_edges($layer) $edges
  set slab_lows($layer) $lows
  set slab_highs($layer) $highs
}

proc covered {layer x1 y1 x2 y2} {
  upvar #0 slab_edges($layer) edges slab_lows($layer) lows slab_highs($layer) highs
  set i [lsearch -integer -sorted -bisect $edges $x1]
  if {$i < 0 || $x2 > [lindex $edges end]} {
    return 0
  }
  while {[lindex $edges $i] < $x2} {
    set j [lsearch -integer -sorted -bisect [lindex $lows $i] $y1]
    if {$j < 0 || [lindex $highs $i $j] < $y2} {
      return 0
    }
    incr i
  }
  return 1
}

# design rule width
# Where the obstructions of a layer give a design rule width, the top's wires are spaced from them as from metal of
# that width. Every block shape wider than that must then lie beyond the layer's widest spacing from free space.
foreach name [array names design_rule_width] {
  set layer [$tech findLayer $name]
  set reach($name) [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set reach($name) [::tcl::mathfunc::max $reach($name) {*}[concat {*}[$layer getV55SpacingTable]]]
  }
}

array set checked {}
proc check_shape {kind owner layer x1 y1 x2 y2} {
  if {![info exists ::slab_edges($layer)] || $x2 <= $x1 || $y2 <= $y1} return
  incr ::checked($kind)
  if {![covered $layer $x1 $y1 $x2 $y2]} {
    fail outside "$kind of $owner [box_text $layer $x1 $y1 $x2 $y2] is outside the abstract's obstructions and pins"
  } elseif {[info exists ::design_rule_width($layer)] && $::design_rule_width($layer) >= 0
      && min($x2 - $x1, $y2 - $y1) > $::design_rule_width($layer)} {
    set reach $::reach($layer)
    if {![covered $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]} {
      fail wide "$kind of $owner [box_text $layer $x1 $y1 $x2 $y2] is wider than the obstructions' design rule width [microns $::design_rule_width($layer)] and near free space"
    }
  }
}

# via metal, cached by via
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::via_cache($via) $boxes
  }
  return $::via_cache($via)
}

proc check_via {kind owner via x y} {
  foreach box [via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    check_shape $kind $owner $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }
}

# signal and special wiring
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set owner [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        check_via via $owner $via {*}[$shape getViaXY]
      } else {
        check_shape wire $owner [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
        check_via "special via" $owner $via {*}[$box getViaXY]
      } else {
        check_shape "special wire" $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# cell and macro shapes, placed
# Pin and obstruction boxes of each master are read once and moved by each instance's transform.
proc master_boxes {master} {
  if {![info exists ::master_cache($master)]} {
    set boxes {}
    foreach box [$master getObstructions] {
      lappend boxes $box
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set shapes {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::master_cache($master) $shapes
  }
  return $::master_cache($master)
}

set rect [odb::Rect]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail outside "instance [$inst getName] is not placed"
    continue
  }
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro shape" : "cell shape"}]
  set transform [$inst getTransform]
  foreach box [master_boxes $master] {
    lassign $box layer x1 y1 x2 y2
    $rect init $x1 $y1 $x2 $y2
    $transform apply $rect
    check_shape $kind [$inst getName] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# block terminals
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_shape terminal [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

set counts {}
foreach kind [lsort [array names checked]] {
  lappend counts "$checked($kind) ${kind}s"
}
if {$fail_count} {
  puts "FAIL abstract: $fail_count faults, [join $counts {, }] checked"
  exit 1
}
puts "PASS abstract: $obstruction_count obstructions, $pin_count pins, [join $counts {, }] covered, no obstruction on a reserved M7 track or in the keep-out"
