source [file join [file dirname [info script]] .. flow load.tcl]
read_stage $::env(ECO_START) 1
source [file join [file dirname [info script]] .. flow product_rules.tcl]
source $::env(ECO_CHANGES)
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_margin_ends 10
set block [ord::get_db_block]
set db [ord::get_db]

# start state
set start_place {}
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [$inst getMaster] [$inst getOrigin] [$inst getPlacementStatus]]
}
set new_insts {}
set touched_nets {}
set removed {}
set eco_ends {}

proc layout_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of the start netlist is not in the database"
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet eco_net$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_net$name]
  }
  return $net
}

proc net_of {reference} {
  lassign $reference kind name
  if {$kind eq "new"} {
    return [new_net $name]
  }
  return [layout_net $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

proc is_sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK clk}} {
      return 1
    }
  }
  return [expr {[$master getType] ne "CORE"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

global_route -start_incremental

# new gates of the changed cones
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] eco$name]
  lappend new_insts $inst
  foreach pin $pins {
    connect $inst [lindex $pin 0] [net_of [lindex $pin 1]]
  }
}

# new registers, as scan flops
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name data clock output
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} {
    error "register $name has $master_name, which has no scan twin"
  }
  # the database keeps the brackets of register names escaped
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  lappend new_insts $inst
  lappend new_flops [list $inst [list [lindex $clock 0] [lindex $clock 1]]]
  dict set eco_ends $name 1
  connect $inst D [net_of $data]
  connect $inst QN [new_net $output]
}

# changed registers take their new cones
set old_nets {}
foreach change $eco_changed {
  lassign $change name pin data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  dict set touched_nets [$old getName] 1
  lappend old_nets [$old getName]
  connect $inst $pin [net_of $data]
  dict set eco_ends $name 1
}

# sweep of gates that drive nothing
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_sequential [$inst getMaster]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend ::removed [list [$inst getName] swept]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set ::touched_nets $input 1
    sweep $input
  }
}
foreach net $old_nets {
  sweep $net
}

# places from the connected cells
# New cells start at the mean of the placed cells that they share nets with, so that chains of new gates follow their fan-in.
set placed {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed [$neighbour getName]] || [dict exists $start_place [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] shares no net with a placed cell"
  }
  $inst setPlacementStatus PLACED
}

# clock from the nearest leaf of its own tree
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    dict set leaves [$net getName] [list $net [clock_root $net]]
  }
  return $leaves
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  lassign [$iterm getAvgXY] found ix iy
  expr {abs($x - $ix) + abs($y - $iy)}
}

set leaves [clock_leaves]
foreach entry $new_flops {
  lassign $entry inst clock
  set best NULL
  dict for {name leaf} $leaves {
    lassign $leaf net root
    if {$root ne $clock} continue
    set driver [driver_of $net]
    set length [distance $inst $driver]
    if {$best eq "NULL" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of clock $clock for [$inst getName]"
  }
  connect $inst CLK $best
  puts "clock [$inst getName] on [$best getName], [format %.1f [microns $best_length]] um from its buffer"
}

# scan: each new flop follows the nearest scan flop of its clock in that flop's chain
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_insts} continue
  set output [[$inst findITerm QN] getNet]
  set next NULL
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq "NULL"} continue
  lappend chain_flops [list $inst $next [clock_root [[$inst findITerm CLK] getNet]]]
}
foreach entry $new_flops {
  lassign $entry inst clock
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set root_port [expr {[lindex $root 0] eq "port" ? $root : [clock_root [[[$block findInst [lindex $root 1]] findITerm CLK] getNet]]}]
  set best NULL
  foreach candidate $chain_flops {
    lassign $candidate flop next flop_root
    if {[lindex $flop_root 0] eq "gate"} {
      set flop_root [clock_root [[[$block findInst [lindex $flop_root 1]] findITerm CLK] getNet]]
    }
    if {$flop_root ne $root_port} continue
    set length [distance $inst [$flop findITerm QN]]
    if {$best eq "NULL" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  lassign $best flop next
  set hop [[$flop findITerm QN] getNet]
  $next disconnect
  connect $inst SI $hop
  $next connect [[$inst findITerm QN] getNet]
  dict set eco_ends [[$next getInst] getName] 1
  connect $inst SE [[$flop findITerm SE] getNet]
  set chain_flops [lmap candidate $chain_flops {expr {[lindex $candidate 0] eq $flop ? [list $inst $next $root_port] : $candidate}}]
  lappend chain_flops [list $flop [$inst findITerm SI] $root_port]
  puts "scan [$inst getName] after [$flop getName]"
}

global_connect

# fill and legalization
# Fill under a window around each new cell is taken out, every other cell is locked while the new ones are legalized,
# and each fill cell that still fits is put back with its own name and place.
proc overlaps {box new padding} {
  expr {[$box xMin] < [$new xMax] + $padding && [$new xMin] - $padding < [$box xMax] && [$box yMin] < [$new yMax] && [$new yMin] < [$box yMax]}
}

proc legalize {insts fill_prefix} {
  set window_x [dbu 3.0]
  set window_y [dbu 0.6]
  set rows_of_fill {}
  foreach filler [$::block getInsts] {
    if {[string match FILLER* [[$filler getMaster] getName]]} {
      dict lappend rows_of_fill [lindex [$filler getOrigin] 1] $filler
    }
  }
  set fillers {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict for {row row_fill} $rows_of_fill {
      if {abs($row - $y) > $window_y} continue
      set kept {}
      foreach filler $row_fill {
        set box [$filler getBBox]
        if {[$box xMax] < $x - $window_x || [$box xMin] > $x + $window_x} {
          lappend kept $filler
          continue
        }
        dict set fillers [$filler getName] [list [[$filler getMaster] getName] [$filler getOrigin] [$filler getOrient]]
        odb::dbInst_destroy $filler
      }
      dict set rows_of_fill $row $kept
    }
  }

  set status {}
  foreach inst [$::block getInsts] {
    if {$inst ni $insts} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }

  set padding [expr {$::padding_sites * [[lindex [$::block getRows] 0] getSpacing]}]
  dict for {name filler} $fillers {
    lassign $filler master_name origin orient
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    set clash 0
    foreach new $insts {
      if {[overlaps [$inst getBBox] [$new getBBox] $padding]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbInst_destroy $inst
      if {[dict exists $::start_place $name]} {
        lappend ::removed [list $name fill]
      }
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement -prefix $fill_prefix $::fill_cells
  global_connect
  check_placement -verbose
}

proc route_touched {name} {
  foreach net_name [dict keys $::touched_nets] {
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $::build_dir/${name}_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $::route_iterations \
    -verbose 1
  check_antennas
}

proc load_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

legalize $new_insts ECOFILL_
set rerouted $touched_nets
route_touched eco_route

# hold on the new paths
# Extracted wires give the new flops, the flops behind them in their chains and the changed registers their hold
# slack. Each such end under the margin gets a buffer in front of it, since repair_timing left these ends unrepaired
# and opened their nets. The margin is above the flow's own, because the flow read these short hops up to 4.5 ps
# more optimistic than sign-off at FF. Only the nets of the added buffers are routed again.
set hold_insts {}
for {set round 1} {$round <= 3} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  load_extraction eco_hold_$round
  unset_case_analysis [get_ports scan_en]
  set ends {}
  foreach name [dict keys $eco_ends] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "end $name of the ECO is not in the database"
    }
    foreach pin_name {D SI} {
      set pin [sta::db_to_sta_pin [$inst findITerm $pin_name]]
      set path [find_timing_paths -path_delay min -to $pin]
      if {[llength $path] && [get_property $path slack] < $eco_hold_margin_ends} {
        lappend ends [list [get_full_name $pin] [get_property $path slack]]
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {![llength $ends]} break
  global_route -start_incremental
  set touched_nets {}
  set added {}
  foreach end $ends {
    lassign $end pin slack
    set index [llength $hold_insts]
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend hold_insts $inst
    lappend added $inst
    puts "hold round $round: [format %.1f $slack] ps at $pin, buffer [$inst getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
        dict set rerouted [[$iterm getNet] getName] 1
      }
    }
  }
  legalize $added ECOFILL_${round}_
  route_touched eco_hold_route_$round
}
puts "hold buffers: [llength $hold_insts]"

# what the ECO changed
# Fill is counted apart, since it only closes the gaps beside the new cells.
set report [open $build_dir/eco_changes.rpt w]
set added 0
set fill_added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr fill_added
    } else {
      incr added
    }
    puts $report "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_place $name] master origin
  if {[$inst getMaster] ne $master} {
    incr resized
    puts $report "resized $name [$master getName] [[$inst getMaster] getName]"
  }
  if {[$inst getOrigin] ne $origin} {
    incr moved
    puts $report "moved $name $origin [$inst getOrigin]"
  }
}
foreach entry $removed {
  puts $report "removed {*}$entry"
}
set rerouted [llength [lmap name [dict keys $rerouted] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]
puts $report "nets rerouted $rerouted"
close $report
set fill_removed [llength [lsearch -all -index 1 $removed fill]]
set logic_removed [expr {[llength $removed] - $fill_removed}]
puts "eco: cells added $added, removed $logic_removed, resized $resized, moved $moved, nets rerouted $rerouted; fill added $fill_added, removed $fill_removed"

# frozen start for sign-off
# The start cells that the ECO removes are listed by name. Fill is left out, since the comparison of placements
# does not count it.
set frozen [open $build_dir/frozen.toml w]
puts $frozen "# generated by eco/eco.tcl from the ECO run; make eco-update-views copies it to eco/frozen.toml"
puts $frozen "\[frozen\]"
puts $frozen "start = \"build/flow/11_final.def\""
puts $frozen "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\"\]"
puts $frozen "reason = \"the ECO sweeps the gates of u_requant.offset_sign's old cone, which drive nothing once the new cone is in; no other start cell is moved or removed\""
puts $frozen "except = \["
foreach entry [lsort -index 0 $removed] {
  if {[lindex $entry 1] eq "swept"} {
    puts $frozen "  \"[string map {\\ \\\\} [lindex $entry 0]]\","
  }
}
puts $frozen "\]"
close $frozen

# timing on extracted wires
set_case_analysis 0 [get_ports scan_en]
if {$round > 3} {
  load_extraction 11_final
} else {
  file copy -force $build_dir/eco_hold_$round.spef $build_dir/11_final.spef
}
report_stage 11_final
write_stage 11_final
write_verilog $build_dir/11_final.v

# netlist for the equivalence check
# The chains drive the scan outputs, which the RTL ties low, so they are taken off this copy.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/11_equiv.v
