source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  error "no layout given: set CHECK_DB"
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

proc unmeasured {reason} {
  puts "utilization unmeasured: $reason"
  exit 1
}

proc area {box} {
  expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

# placed area
# Fill and decap cells are left out, since they only take up sites that nothing else uses.
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $size}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $size}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    dict set areas cells [expr {[dict get $areas cells] + $size}]
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
if {$used <= 0} {
  unmeasured "no cells or macros"
}

# core less the keep-out square at the south-west corner of the die
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0} {
  unmeasured "the die or the core is empty"
}
set side [ord::microns_to_dbu [expr {$keepout_share * [ord::dbu_to_microns [$die dy]]}]]
set overlap_x [expr {min([$die xMin] + $side, [$core xMax]) - [$core xMin]}]
set overlap_y [expr {min([$die yMin] + $side, [$core yMax]) - [$core yMin]}]
set keepout_in_core [expr {max(0, $overlap_x) * max(0, $overlap_y) / double([$block getDbUnitsPerMicron]) ** 2}]
set free [expr {[area $core] - $keepout_in_core}]
if {$free <= 0} {
  unmeasured "the keep-out covers the core"
}

puts [format "cells  %10.1f um2" [dict get $areas cells]]
puts [format "taps   %10.1f um2" [dict get $areas taps]]
puts [format "macros %10.1f um2" [dict get $areas macros]]
puts [format "core   %10.1f um2 less keep-out %.1f um2 is %.1f um2" [area $core] $keepout_in_core $free]
puts [format "utilization %.2f%%" [expr {100.0 * $used / $free}]]
