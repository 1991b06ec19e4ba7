source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {reason} {
  puts "FAIL $reason"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
set corner_names {SS slow FF fast}
set kit_corner $::env(CLOCK_CORNER)
if {![dict exists $corner_names $kit_corner]} {
  fail "corner $kit_corner is neither SS nor FF"
}
set corner [dict get $corner_names $kit_corner]
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# one corner per session
# With both corners loaded, parasitics and derived latencies mix between them, so each corner runs alone.
foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
foreach liberty [dict get $liberty_files $corner] {
  read_liberty -corner $corner $liberty
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# constraints and parasitics as the final stage reads them
set ::scan_en_free 1
set ::clock_tree_built 1
if {[catch {read_sdc $func_sdc} message]} {
  fail "constraints: $message"
}
source $platform_dir/setRC.tcl
set_case_analysis 0 [get_ports scan_en]
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  fail "parasitics: $message"
}

set clock_names {clk in_clk}
set clock_ports {}
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "clock $clock_name is not defined"
  }
  set_propagated_clock $clock
  dict set clock_ports $clock_name [get_full_name [lindex [get_property $clock sources] 0]]
}

# sinks by clock and kind
# A macro clock pin is an SRAM sink and every other register clock pin a flop sink. Only clk reaches the SRAMs.
set block [ord::get_db_block]
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [$inst getName] 1
  }
}
if {[dict size $macro_cells] == 0} {
  fail "the layout holds no SRAM macros"
}

set clocked {}
foreach clock_name $clock_names {
  set sinks($clock_name,flops) {}
  set sinks($clock_name,sram) {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set cell_name [get_full_name [get_property $pin instance]]
    set kind [expr {[dict exists $macro_cells $cell_name] ? "sram" : "flops"}]
    lappend sinks($clock_name,$kind) $pin
    dict set clocked [get_full_name $pin] $clock_name
  }
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  puts "register clock pins reached by no clock: [llength $unclocked]"
  foreach name [lrange $unclocked 0 9] {
    puts "  $name"
  }
  fail "[llength $unclocked] register clock pins have no propagated clock arrival"
}

set macro_pins {}
foreach pin $sinks(clk,sram) {
  dict set macro_pins [get_full_name [get_property $pin instance]] [get_full_name $pin]
}
foreach cell_name [lsort [dict keys $macro_cells]] {
  if {![dict exists $macro_pins $cell_name]} {
    fail "SRAM $cell_name has no clk arrival at its clock pin"
  }
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at [get_full_name $pin]"
  }
  return $value
}

proc summary {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin $property]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]
}

# insertion delay and skew
# Late arrivals carry the 1.05 derate and early ones the 0.95 derate of the constraints. Skew is the spread of one kind of arrival over the group.
puts "corner $kit_corner, layout $::env(CHECK_DB)"
puts [format "%-7s %-6s %6s %-6s %8s %8s %8s %8s" clock group sinks edge min mean max skew]
set expected {clk {flops sram} in_clk {flops}}
foreach clock_name $clock_names {
  foreach kind {flops sram} {
    set pins $sinks($clock_name,$kind)
    if {[llength $pins] == 0} {
      if {$kind in [dict get $expected $clock_name]} {
        fail "clock $clock_name reaches no $kind"
      }
      puts [format "%-7s %-6s %6d" $clock_name $kind 0]
      continue
    }
    foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
      lassign [summary $pins $property] low mean high skew
      puts [format "%-7s %-6s %6d %-6s %8.1f %8.1f %8.1f %8.1f" $clock_name $kind [llength $pins] $edge $low $mean $high $skew]
    }
  }
}

# each SRAM clock pin
puts [format "%-28s %8s %8s" sram late early]
foreach cell_name [lsort [dict keys $macro_pins]] {
  set pin [get_pins [dict get $macro_pins $cell_name]]
  puts [format "%-28s %8.1f %8.1f" $cell_name [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]]
}
puts "times in ps from the clock port ([join [dict values $clock_ports] {, }])"
puts "clock tree report complete"
