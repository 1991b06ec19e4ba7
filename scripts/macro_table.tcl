if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  error "no layout given: set CHECK_DB"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc unit_of {inst} {
  set parts [split [$inst getName] .]
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  lindex $parts 0
}

# registers behind a pin
# Walks through gates and buffers, since hold and repair buffers carry no module name, and stops at the first register on each branch.
proc registers_behind {iterm direction depth found_name} {
  upvar $found_name found
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $depth == 0} {
    return
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst]} continue
    set wanted [expr {$direction eq "forward" ? [$other isInputSignal] : [$other isOutputSignal]}]
    if {!$wanted} continue
    if {[is_register $inst]} {
      if {![[$inst getMaster] isBlock]} {
        dict set found [$inst getName] [unit_of $inst]
      }
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward} {
        registers_behind $next $direction [expr {$depth - 1}] found
      }
    }
  }
}

# M9 straps by net
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

set die [$block getDieArea]
puts "die [microns [$die dx]] x [microns [$die dy]] um, core origin [microns [[$block getCoreArea] xMin]] [microns [[$block getCoreArea] yMin]] um"
puts [format "%-30s %-16s %9s %9s %9s %9s %-6s %-5s %s" instance master x y width height orient pins "registers behind the pins"]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
if {[dict size $macros] == 0} {
  error "the layout holds no macros"
}

foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y

  # pin side from the signal pin shapes
  set pin_x {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] has_shape avg_x avg_y
    if {$has_shape} {
      lappend pin_x $avg_x
    }
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
    registers_behind $iterm $direction 6 found
  }
  if {[llength $pin_x] == 0} {
    error "[$inst getName] has no signal pin shapes"
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set side [expr {$mean_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]

  set units {}
  foreach unit [dict values $found] {
    dict incr units $unit
  }
  set ranked {}
  foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    lappend ranked "$unit $number"
  }
  puts [format "%-30s %-16s %9s %9s %9s %9s %-6s %-5s %s" [$inst getName] [$master getName] \
    [microns $x] [microns $y] [microns [$box dx]] [microns [$box dy]] [$inst getOrient] $side [join [lrange $ranked 0 2] {, }]]

  # straps over the macro
  set over {}
  foreach strap [lsort -real -index 1 $straps] {
    lassign $strap net_name center bottom top
    if {$center > [$box xMin] && $center < [$box xMax] && $bottom <= [$box yMin] && $top >= [$box yMax]} {
      lappend over "$net_name [microns $center]"
    }
  }
  if {[llength $over] == 0} {
    error "no M9 strap crosses [$inst getName]"
  }
  puts "  M9 straps over it: [join $over {, }]"
}
puts "[dict size $macros] macros"
