source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/1_floorplan.odb
source $kit_dir/reserved_m7.tcl
set m7_wire_width 0.032
set m7_spacing 0.040
set stack_pad_length 2.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M9 strap places
# Every M9 strap is centred on the middle of the free band between two reserved M7 tracks, and its via stacks keep to one column of cuts there. The strap offsets count to the strap's centre.
set band_center [expr {$reserved_m7_offset + $reserved_m7_pitch / 2}]
set pair_step [expr {ceil(($m9_width + $wide_strap_spacing) / $reserved_m7_pitch) * $reserved_m7_pitch}]
proc strap_offset {origin} {
  set first [expr {$::band_center + ceil(($origin - $::band_center) / $::reserved_m7_pitch) * $::reserved_m7_pitch}]
  expr {$first - $origin}
}

# grid
# pdngen drops a strap where it finds no room for it and says nothing, so every SRAM pair is checked after the build, and a pair that is not there whole is placed again elsewhere.
proc build_grid {forbidden} {
  global block core core_left m9_width m9_pitch pair_step rail_width sram_strap_inset sram_strap_width reserved_m7_pitch
  global band_center sram_pair_clearance sram_m8_width m8_pitch m8_m9_cut_pitch

  # core grid
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name core -pins M9 -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$pair_step - $m9_width}] \
    -offset [strap_offset $core_left]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

  # SRAM straps
  # The SRAM supplies are M4 stripes parallel to M8, so each SRAM gets a VDD and VSS pair of M9 straps over it, with a via stack on every stripe. The pairs run the full height of the core grid, clear of the other straps, and a pair that already lies over an SRAM serves it.
  set straps {}
  for {set strap [expr {$core_left + [strap_offset $core_left]}]} {$strap < $core_left + [microns [$core dx]]} {set strap [expr {$strap + $m9_pitch}]} {
    lappend straps $strap
  }
  set pairs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] + $sram_strap_inset + $sram_strap_width / 2}]
    set right [expr {[microns [$box xMax]] - $sram_strap_inset - $sram_strap_width / 2}]
    set center [expr {($left + $right) / 2}]
    set served ""
    foreach strap $straps {
      if {$strap >= $left && $strap + $pair_step <= $right} {
        set served $strap
      }
    }
    if {$served eq ""} {
      set best 1e9
      for {set candidate [expr {$band_center + ceil(($left - $band_center) / $reserved_m7_pitch) * $reserved_m7_pitch}]} {$candidate + $pair_step <= $right} {set candidate [expr {$candidate + $reserved_m7_pitch}]} {
        set clear [expr {[lsearch -real $forbidden $candidate] < 0}]
        foreach strap $straps {
          foreach mine [list $candidate [expr {$candidate + $pair_step}]] {
            foreach other [list $strap [expr {$strap + $pair_step}]] {
              if {abs($mine - $other) < $sram_strap_width + $sram_pair_clearance} {
                set clear 0
              }
            }
          }
        }
        if {$clear && abs($candidate + $pair_step / 2 - $center) < $best} {
          set served $candidate
          set best [expr {abs($candidate + $pair_step / 2 - $center)}]
        }
      }
      if {$served eq ""} {
        error "no room for a strap pair over $name beside the other straps"
      }
      lappend straps $served
      add_pdn_stripe -grid core -layer M9 -width $sram_strap_width -pitch [expr {2 * [microns [$core dx]]}] \
        -spacing [expr {$pair_step - $sram_strap_width}] -offset [expr {$served - $core_left}]
    }
    dict set pairs $name $served
    # M8 over the SRAM
    # M8 straps lie in the gaps between the M4 stripes, since a strap above a stripe cuts the stacks of its neighbours.
    set stripes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne "VDD"} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M4"} {
            lappend stripes [microns [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]
          }
        }
      }
    }
    set stripes [lsort -real $stripes]
    set stripe_pitch [expr {[lindex $stripes 1] - [lindex $stripes 0]}]
    set sram_m8_pitch [expr {round($m8_pitch / $stripe_pitch) * $stripe_pitch}]
    define_pdn_grid -macro -name sram_$name -instances [list [string map {. \\.} $name]] -grid_over_boundary
    add_pdn_stripe -grid sram_$name -layer M8 -width $sram_m8_width -pitch $sram_m8_pitch \
      -offset [expr {[lindex $stripes 0] + $stripe_pitch / 4}]
    add_pdn_connect -grid sram_$name -layers {M4 M9} -max_columns 1
    add_pdn_connect -grid sram_$name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
  }

  # SRAM edge straps
  # A rail piece that ends at an SRAM is fed from one side only, and one that starts far from a strap drops most (3.7% at 15 um in run signoff-4). Where a supply has no strap within reach of an SRAM side that faces rows, a core strap of that supply is added beside it.
  global macro_halo edge_strap_reach edge_strap_gap
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set placed_straps {}
  foreach strap $straps {
    lappend placed_straps [list $strap VDD] [list [expr {$strap + $pair_step}] VSS]
  }
  set core_right [expr {$core_left + [microns [$core dx]]}]
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2
    foreach {edge direction} [list $x2 1 $x1 -1] {
      set outside [expr {$edge + $direction * ($macro_halo + $edge_strap_gap)}]
      if {$outside - $pair_step <= $core_left || $outside + $pair_step >= $core_right} continue
      set facing_rows 1
      foreach other $macro_boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 <= $outside && $outside <= $ox2 && $oy1 < $y2 && $oy2 > $y1} {
          set facing_rows 0
        }
      }
      if {!$facing_rows} continue
      set near [expr {$direction > 0 ? $edge + $macro_halo : $edge - $edge_strap_reach}]
      set far [expr {$direction > 0 ? $edge + $edge_strap_reach : $edge - $macro_halo}]
      foreach net {VDD VSS} {
        set served 0
        foreach item $placed_straps {
          lassign $item x strap_net
          if {$strap_net eq $net && $x >= $near && $x <= $far} {
            set served 1
          }
        }
        if {$served} continue
        set first [expr {$band_center + ($direction > 0 ? ceil(($outside - $band_center) / $reserved_m7_pitch) : floor(($outside - $band_center) / $reserved_m7_pitch)) * $reserved_m7_pitch}]
        set placed ""
        for {set candidate $first} {$candidate >= $near && $candidate <= $far} {set candidate [expr {$candidate + $direction * $reserved_m7_pitch}]} {
          set clear [expr {[lsearch -real $forbidden $candidate] < 0}]
          foreach item $placed_straps {
            if {abs($candidate - [lindex $item 0]) < $sram_strap_width + $sram_pair_clearance} {
              set clear 0
            }
          }
          if {$clear} {
            set placed $candidate
            break
          }
        }
        if {$placed eq ""} {
          puts [format "no room for a %s edge strap beside the SRAM side at %.3f um" $net $edge]
          continue
        }
        lappend placed_straps [list $placed $net]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $sram_strap_width -pitch [expr {2 * [microns [$core dx]]}] \
          -offset [expr {$placed - $core_left}]
        puts [format "%s edge strap at %.3f um beside the SRAM side at %.3f um" $net $placed $edge]
      }
    }
  }

  pdngen
  return $pairs
}

proc missing_pairs {pairs} {
  global block pair_step
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend found [list $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $box]
        }
      }
    }
  }
  set missing {}
  dict for {name center} $pairs {
    set macro [[$block findInst $name] getBBox]
    foreach {net x} [list VDD $center VSS [expr {$center + $pair_step}]] {
      set whole 0
      foreach item $found {
        lassign $item strap_net strap_x box
        if {$strap_net eq $net && abs($strap_x - $x) < 0.01 && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
          set whole 1
        }
      }
      if {!$whole} {
        lappend missing $center
      }
    }
  }
  lsort -unique -real $missing
}

set forbidden {}
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set pairs [build_grid $forbidden]
  set missing [missing_pairs $pairs]
  if {![llength $missing]} break
  puts "strap pairs at [join $missing {, }] um were not built whole, placing them again"
  lappend forbidden {*}$missing
  pdngen -ripup
  pdngen -reset
}
if {[llength $missing]} {
  error "strap pairs at [join $missing {, }] um were not built whole"
}

# stacks off the reserved M7 tracks
# Where a strap only partly covers an SRAM stripe or a rail end, the single column of cuts is sized to the overlap and can land on a reserved M7 track. Such stacks are removed from SRAM stripes, which their own pair feeds, and moved along a rail end to a band centre that both the rail and the strap still cover. Where neither serves, the stack stays, because removing it cuts a row piece off the grid, and the layout check counts it.
proc layer_names {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set clearance [dbu [expr {$m7_wire_width / 2 + $m7_spacing}]]
set band_pitch [dbu $reserved_m7_pitch]
set reserved_first [dbu $reserved_m7_offset]
set band_first [dbu $band_center]
set dropped 0
set clashed 0
set m8_spacing [[[ord::get_db_tech] findLayer M8] getSpacing]
set moved 0
set needed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set stripes_m8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_names $box] eq "M8" && [microns [expr {max([$box dx], [$box dy])}]] >= $stack_pad_length} {
        lappend stripes_m8 $box
      }
    }
  }
  foreach swire [$net getSWires] {
    set vias {}
    set pads {}
    set rails {}
    set straps_m9 {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend vias [$box getViaXY] $box
      } elseif {[microns [expr {max([$box dx], [$box dy])}]] < $stack_pad_length} {
        lappend pads $box
      } elseif {[layer_names $box] eq "M2"} {
        lappend rails $box
      } elseif {[layer_names $box] eq "M9"} {
        lappend straps_m9 $box
      }
    }
    set bad {}
    set good {}
    set stripe_stacks {}
    dict for {origin stack} $vias {
      set bottom [lindex [lsort [lmap box $stack {lindex [layer_names $box] 0}]] 0]
      if {$bottom ni {M2 M4}} continue
      set state good
      foreach box $stack {
        if {"M7" ni [layer_names $box]} continue
        set track [expr {$reserved_first + round(double([$box xMin] + [$box xMax] - 2 * $reserved_first) / 2 / $band_pitch) * $band_pitch}]
        if {[$box xMin] < $track + $clearance && [$box xMax] > $track - $clearance} {
          set state bad
        }
      }
      if {$bottom eq "M4"} {
        if {$state eq "bad"} {
          lappend stripe_stacks $origin
        }
        continue
      }
      lassign $origin x y
      foreach rail $rails {
        if {[$rail yMin] <= $y && $y <= [$rail yMax] && [$rail xMin] <= $x && $x <= [$rail xMax]} {
          dict lappend $state $rail $origin
        }
      }
    }
    set doomed $stripe_stacks

    # rail stacks against SRAM stripes
    # A rail end can start just inside a core strap that also takes the M8 stripes of an SRAM beside it. The stack there lands within M8 spacing of a stripe and its cuts, which breaks spacing, cut and M8 step rules, so it is removed where its rail keeps another stack.
    set remaining {}
    foreach state {good bad} {
      dict for {rail origins} [set $state] {
        dict incr remaining $rail [llength $origins]
      }
    }
    foreach state {good bad} {
      dict for {rail origins} [set $state] {
        set kept {}
        foreach origin $origins {
          set clash 0
          foreach box [dict get $vias $origin] {
            if {"M8" ni [layer_names $box]} continue
            foreach stripe $stripes_m8 {
              if {[$box xMin] < [$stripe xMax] + $m8_spacing && [$box xMax] > [$stripe xMin] - $m8_spacing
                  && [$box yMin] < [$stripe yMax] + $m8_spacing && [$box yMax] > [$stripe yMin] - $m8_spacing} {
                set clash 1
              }
            }
          }
          if {$clash && [dict get $remaining $rail] > 1} {
            lappend doomed $origin
            dict incr remaining $rail -1
            incr clashed
          } else {
            lappend kept $origin
          }
        }
        dict set $state $rail $kept
      }
    }
    dict for {rail origins} $bad {
      foreach origin $origins {
        lassign $origin x y
        set low [$rail xMin]
        set high [$rail xMax]
        foreach strap $straps_m9 {
          if {[$strap xMin] <= $x && $x <= [$strap xMax] && [$strap yMin] <= $y && $y <= [$strap yMax]} {
            set low [expr {max($low, [$strap xMin])}]
            set high [expr {min($high, [$strap xMax])}]
          }
        }
        # The via to M9 spans the strap and stays; the rest of the stack moves beneath it.
        set half 0
        set lower {}
        foreach box [dict get $vias $origin] {
          if {[lindex [layer_names $box] end] eq "M9"} continue
          lappend lower $box
          set half [expr {max($half, [$box xMax] - $x, $x - [$box xMin])}]
        }
        set target ""
        set k [expr {round(double($x - $band_first) / $band_pitch)}]
        foreach step {0 -1 1} {
          set center [expr {$band_first + ($k + $step) * $band_pitch}]
          if {$center - $half >= $low && $center + $half <= $high} {
            set target $center
            break
          }
        }
        if {$target eq ""} {
          incr needed
          continue
        }
        set shift [expr {$target - $x}]
        foreach box $lower {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          odb::dbSBox_create $swire $via $target $y [$box getWireShapeType]
          odb::dbSBox_destroy $box
        }
        set rest {}
        foreach box $pads {
          if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] && [[$box getTechLayer] getName] ne "M8"} {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
            odb::dbSBox_destroy $box
          } else {
            lappend rest $box
          }
        }
        set pads $rest
        incr moved
      }
    }
    foreach origin [lsort -unique $doomed] {
      lassign $origin x y
      foreach box [dict get $vias $origin] {
        odb::dbSBox_destroy $box
      }
      set rest {}
      foreach box $pads {
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          odb::dbSBox_destroy $box
        } else {
          lappend rest $box
        }
      }
      set pads $rest
      incr dropped
    }
  }
}
puts "via stacks off reserved M7 tracks: $dropped removed from SRAM stripes, $moved moved along rail ends, $needed left"
puts "rail stacks against SRAM stripes: $clashed removed"

# supply check
# Every supply pin must be on its net and every net must reach the block pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
