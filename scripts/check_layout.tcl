source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(CHECK_DB)
source $kit_dir/reserved_m7.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

proc box_layers {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set keepout [dbu [expr {$keepout_share * $die_height}]]

# outline
set aspect [expr {$die_width / $die_height}]
if {$aspect < 1.0 || $aspect > 1.4} {
  fail [format "aspect ratio %.3f is outside 1.0 to 1.4" $aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
}

# utilization over the core less the keep-out
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set keepout_in_core [expr {[microns [expr {$keepout - [$core xMin]}]] * [microns [expr {$keepout - [$core yMin]}]]}]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]
set utilization [expr {$used / $free}]
if {$utilization < $target_utilization - 0.01 || $utilization > $placement_density} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $placement_density}]]
} else {
  pass [format "utilization %.1f%% of %.0f um2 (core less keep-out)" [expr {100 * $utilization}] $free]
}

# keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] 0 0 $keepout $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] 0 0 $keepout $keepout]} {
    lappend intruders [$row getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach layer [box_layers $box] {
        if {$layer in $keepout_layers && [overlaps $box 0 0 $keepout $keepout]} {
          lappend intruders "[$net getName] on $layer"
        }
      }
    }
  }
}
set closed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
    lappend closed [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer $keepout_layers { expr {$layer in $closed ? [continue] : $layer} }]
if {[llength $intruders] || [llength $open_layers]} {
  fail "keep-out holds [lrange $intruders 0 4] and leaves [list $open_layers] open"
} else {
  pass [format "keep-out %.3f um square is empty and closed on M1 to M7" [microns $keepout]]
}

# pin sides
set sides {west {in_data* in_valid in_first in_last in_ready in_clk in_rst_n} east {out_data* out_valid out_first out_last out_ready} south {clk rst_n test_mode scan_en scan_in* scan_out*}}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$side ne $wanted || ($side eq "west" && [$box yMin] < $keepout) || ($side eq "south" && [$box xMin] < $keepout)} {
    lappend misplaced "$name ($side)"
  }
}
if {[llength $misplaced]} {
  fail "pins off their edge: [lrange $misplaced 0 5]"
} else {
  pass "every pin is on its edge and clear of the keep-out"
}

# macros
# Pins lie on the west edge in R0. The cells on each macro's signal nets must sit on its pin side.
set pin_side_window 15.0
set expected {u_nbr.u_line_y0* MY u_nbr.u_line_y1* R0 u_nbr.u_line_cb* MY u_nbr.u_line_cr* R0 u_nbr.u_nbr_ram* R0 u_fwd.u_tpose_ram* R0 u_unpack.u_level_ram* R0 u_inv.u_tpose_ram* R0}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  set wanted ""
  foreach {pattern value} $expected {
    if {[string match $pattern $name]} { set wanted $value }
  }
  set box [$inst getBBox]
  set problems {}
  if {$orient ne $wanted} {
    lappend problems "orientation $orient, not '$wanted'"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "off the placement grid"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "not fixed"
  }
  set near [dbu $pin_side_window]
  set front 0
  set back 0
  set pin_west [expr {$orient in {R0 MX}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      if {$y < [$box yMin] - $near || $y > [$box yMax] + $near} continue
      if {$x > [$box xMin] - $near && $x < [$box xMin]} {
        incr [expr {$pin_west ? "front" : "back"}]
      } elseif {$x > [$box xMax] && $x < [$box xMax] + $near} {
        incr [expr {$pin_west ? "back" : "front"}]
      }
    }
  }
  if {$front < $back} {
    lappend problems "$back of its cells nearby lie behind it and $front before its pins"
  }
  if {[llength $problems]} {
    fail "macro $name: [join $problems {, }]"
  } else {
    pass [format "macro %s %s at %.3f %.3f faces its logic" $name $orient [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# placement padding
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      if {[$mterm getName] eq "CLK"} { set clocked 1 }
    }
    if {[$master getType] eq "CORE" && ($clocked || $signals >= $padding_min_signal_pins)} {
      dict set padded [$master getName] 1
    }
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [dict exists $padded [[$inst getMaster] getName]]]
}
set abutting 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x left_end left_padded
    lassign [lindex $cells $i] right_x right_end right_padded
    if {($left_padded || $right_padded) && $right_x - $left_end < $site_width * $padding_sites} {
      incr abutting
    }
  }
}
if {$abutting} {
  fail "padding: $abutting padded cells touch a neighbour"
} else {
  pass "padding: flops, clock gates and cells of $padding_min_signal_pins or more signal pins keep $padding_sites free site on each side"
}

# SRAM supply
# Each SRAM needs a VDD and a VSS strap over its whole height and a via stack on every one of its M4 supply stripes.
set supply_problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set stripes 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M4"} { incr stripes }
        }
      }
    }
    set whole 0
    set fed {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        set layers [box_layers $wire]
        if {![$wire isVia] && $layers eq "M9" && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          set whole 1
        }
        if {[$wire isVia] && [lindex $layers 0] eq "M4" && [overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          dict set fed [lindex [$wire getViaXY] 1] 1
        }
      }
    }
    if {!$whole} {
      lappend supply_problems "[$inst getName] has no whole $net strap"
    }
    if {[dict size $fed] < $stripes} {
      lappend supply_problems "[$inst getName] has stacks on [dict size $fed] of $stripes $net stripes"
    }
  }
}
if {[llength $supply_problems]} {
  fail "SRAM supply: [join [lrange $supply_problems 0 4] {; }]"
} else {
  pass "SRAM supply: a whole VDD and VSS strap over every SRAM and a stack on every stripe"
}

# scan chains
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} { set pin [$driver findITerm A] }
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  }
  return ""
}
# the next scan input or the scan port, through the buffers that repair put in
proc follow {net port_net} {
  set nets [list $net]
  set reached 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq $port_net} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] $reached]
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  list NULL $reached
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set scan_flops $inst 1 }
  if {[string match DFF* $master]} { lappend plain_flops [$inst getName] }
}
if {[llength $plain_flops] != 8} {
  fail "[llength $plain_flops] plain flops, not the 8 of the reset synchronizers"
}
set counts {clk 0 in_clk 0}
set chain_problems {}
set visited 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set domain ""
  set length 0
  set last NULL
  while {1} {
    lassign [follow $net $out_net] next reached
    if {$next eq "NULL"} break
    set here [clock_port [[$next findITerm CLK] getNet]]
    if {$domain eq ""} { set domain $here }
    if {$here ne $domain} {
      lappend chain_problems "chain $index crosses from $domain to $here"
      break
    }
    dict unset scan_flops $next
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {[lindex [follow $net $out_net] 1]} {
    set net $out_net
  }
  if {$net ne $out_net} {
    lappend chain_problems "chain $index does not end on scan_out\[$index\]"
  }
  if {$last ne "NULL"} {
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
          [clock_port [[[$iterm getInst] findITerm CLK] getNet]] ne $domain} {
        lappend chain_problems "chain $index ends on the synchronizer stage [$last getName]"
      }
    }
  }
  if {$domain ne ""} { dict incr counts $domain $length }
  dict lappend lengths $domain $length
  incr visited $length
}
if {[dict size $scan_flops]} {
  lappend chain_problems "[dict size $scan_flops] scan flops are on no chain"
}
set in_clk_share [expr {double([dict get $counts in_clk]) / max(1, $visited)}]
set in_clk_chains [llength [dict get $lengths in_clk]]
if {$in_clk_chains != max(1, round($scan_chain_count * $in_clk_share))} {
  lappend chain_problems "$in_clk_chains in_clk chains for a share of [format %.3f $in_clk_share]"
}
if {[llength $chain_problems]} {
  fail "scan: [join [lrange $chain_problems 0 4] {; }]"
} else {
  pass "scan: $scan_chain_count chains, clk [dict get $counts clk] flops in [llength [dict get $lengths clk]], in_clk [dict get $counts in_clk] flops in $in_clk_chains"
}

# routing layers
set stack_pad_length 2.0
set reserved_hits {}
set layer_problems {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers [box_layers $box]
      if {"M7" in $layers} {
        set start [expr {int(floor(([microns [$box xMin]] - $reserved_m7_offset - 0.056) / $reserved_m7_pitch))}]
        for {set k $start} {$k <= $start + 1} {incr k} {
          set track [dbu [expr {$reserved_m7_offset + $k * $reserved_m7_pitch}]]
          if {[$box xMin] < $track + [dbu 0.056] && [$box xMax] > $track - [dbu 0.056]} {
            dict set reserved_hits [list [$box xMin] [$box yMin]] 1
          }
        }
      }
      set length [microns [expr {max([$box dx], [$box dy])}]]
      if {![$box isVia] && [lindex $layers 0] ni {M1 M2 M8 M9} && $length > $stack_pad_length} {
        lappend layer_problems "[$net getName] strap on [lindex $layers 0]"
      }
    }
  }
}
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
foreach x [$grid getGridX] {
  if {abs(fmod([microns $x] - $reserved_m7_offset, $reserved_m7_pitch)) < 1e-6} {
    lappend layer_problems "M7 track at [microns $x] is reserved"
    break
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {M4 M5}} {
        lappend layer_problems "pin [$bterm getName] on $layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne "M9"} {
        lappend layer_problems "supply pin on $layer"
      }
    }
  }
}
set file [open $kit_dir/clock_layers.tcl]
set clock_settings [read $file]
close $file
if {![string match "*-clock M5-M6*" $clock_settings]} {
  lappend layer_problems "clock trunks are not held to M5 and M6"
}
if {[dict size $reserved_hits]} {
  lappend layer_problems "[dict size $reserved_hits] supply shapes touch reserved M7 tracks"
}
if {[llength $layer_problems]} {
  fail "layers: [join [lrange [lsort -unique $layer_problems] 0 4] {; }]"
} else {
  pass "layers: supply straps on M1, M2, M8 and M9 only, reserved M7 tracks free, pins on M4, M5 and M9, clock trunks on M5 and M6"
}

if {$failures} {
  error "$failures floorplan or scan checks failed"
}
puts "floorplan and scan checks passed"
