source [file join [file dirname [info script]] .. .. flow settings.tcl]

proc fail {reason} {
  puts "FAIL $reason"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF MTBF_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# slow corner, as the final stage times it
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow
foreach liberty [dict get $liberty_files slow] {
  read_liberty -corner slow $liberty
}
read_db $::env(CHECK_DB)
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
set_propagated_clock [all_clocks]

# synchronizers
# Each entry gives the instance, the name of its first stage and how the second stage's name
# follows from it.
set synchronizers {
  u_in_fifo.u_wr_gray_sync {stage_meta stage_sync}
  u_in_fifo.u_rd_gray_sync {stage_meta stage_sync}
  u_in_fifo.u_rd_rst_sync {stage_meta stage_sync}
  u_core_rst_sync {g_sampled.stage_meta stage_sync}
  u_in_side_rst_sync {g_sampled.stage_meta stage_sync}
  u_wr_core_rst_sync {g_async.stage_meta g_async.stage_last}
  u_wr_in_rst_sync {g_async.stage_meta g_async.stage_last}
}

proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# tokens ahead of the transition mark: slew, delay and time for an input pin, with the
# load in front for an output pin
proc pin_columns {line} {
  set marker [lsearch -regexp $line {^[\^v]$}]
  if {$marker < 1} {
    return {}
  }
  return [lrange $line 0 [expr {$marker - 1}]]
}

proc value_of {line} {
  return [lindex $line 0]
}

# one path from the first stage's clock pin to the second stage's D pin
proc crossing {first second} {
  set text [report_text -from [get_pins $first/CLK] -to [get_pins $second/D] -path_delay max \
    -format full_clock_expanded -fields {slew cap} -digits 3]
  set section launch
  set found {}
  foreach line [split $text "\n"] {
    if {[string first "data arrival time" $line] >= 0} {
      set section capture
      continue
    }
    if {$section eq "launch"} {
      if {[string first "$first/CLK (" $line] >= 0} {
        set columns [pin_columns $line]
        dict set found launch [lindex $columns end]
        dict set found clock_slew [lindex $columns end-2]
      } elseif {[string first "$first/QN (" $line] >= 0} {
        set columns [pin_columns $line]
        dict set found output [lindex $columns end]
        dict set found load [lindex $columns 0]
      } elseif {[string first "$second/D (" $line] >= 0} {
        dict set found input [lindex [pin_columns $line] end]
      }
    } else {
      if {![dict exists $found clock] && [regexp {clock (\S+) \(rise edge\)} $line -> clock]} {
        dict set found clock $clock
        dict set found period [lindex $line 1]
      } elseif {[string first "$second/CLK (" $line] >= 0} {
        dict set found capture [lindex [pin_columns $line] end]
      } elseif {[string match "*clock uncertainty*" $line]} {
        dict set found uncertainty [expr {-[value_of $line]}]
      } elseif {[string match "*clock reconvergence pessimism*" $line]} {
        dict set found crpr [value_of $line]
      } elseif {[string match "*library setup time*" $line]} {
        dict set found setup [expr {-[value_of $line]}]
      } elseif {[string match "*slack (*" $line]} {
        dict set found slack [value_of $line]
      }
    }
  }
  if {![dict exists $found crpr]} {
    dict set found crpr 0.0
  }
  foreach key {launch clock_slew output load input clock period capture uncertainty setup slack} {
    if {![dict exists $found $key]} {
      puts $text
      fail "no $key in the path from $first to $second"
    }
  }
  return $found
}

# resolution time of each bit
# t_r = period + skew - setup - clock-to-output - path - uncertainty, where skew counts the
# capture clock's early arrival less the launch clock's late arrival, plus the common-path
# credit. That is the setup slack of the path, and both are printed as a check.
set rows {}
set total 0
foreach {instance names} $synchronizers {
  lassign $names first_name second_name
  # tie cells beside the first stage share its name
  set firsts {}
  foreach cell [get_cells -quiet "$instance.$first_name*"] {
    if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      lappend firsts $cell
    }
  }
  if {[llength $firsts] == 0} {
    fail "synchronizer $instance has no first stage $first_name"
  }
  foreach first_cell $firsts {
    set first [get_full_name $first_cell]
    set second [string map [list $first_name $second_name] $first]
    if {[get_cells -quiet $second] eq ""} {
      fail "$first has no second stage $second"
    }
    set bit [expr {[regexp {\[(\d+)\]} $first -> index] ? $index : 0}]
    set input_pin [expr {[string match "*g_async*" $first] ? "RESETN" : "D"}]
    set data_slew [get_property [get_pins $first/$input_pin] slew_max]

    set path [crossing $first $second]
    dict with path {
      set skew [expr {$capture - $period - $launch + $crpr}]
      set clock_to_output [expr {$output - $launch}]
      set wire [expr {$input - $output}]
      set resolution [expr {$period + $skew - $setup - $clock_to_output - $wire - $uncertainty}]
    }
    if {abs($resolution - [dict get $path slack]) > 0.01} {
      fail "$first: t_r $resolution ps differs from the slack [dict get $path slack] ps"
    }
    lappend rows [list $instance $bit [get_property $first_cell ref_name] [get_property [get_cells $second] ref_name] \
      [dict get $path clock] [dict get $path period] [dict get $path setup] $clock_to_output $wire $skew \
      [dict get $path uncertainty] $resolution [dict get $path clock_slew] $data_slew [dict get $path load]]
    incr total
  }
}

# table
set columns {synchronizer bit first_cell second_cell clock period_ps setup_ps clock_to_output_ps wire_ps skew_ps \
  uncertainty_ps resolution_ps clock_slew_ps data_slew_ps load_ff}
set table [open $::env(MTBF_TABLE) w]
puts $table [join $columns "\t"]
puts "corner SS, layout $::env(CHECK_DB)"
puts [format "%-26s %3s %-24s %-7s %7s %6s %6s %6s %6s %5s %7s %6s %6s %5s" \
  synchronizer bit "first stage" clock period setup t_cq path skew unc t_r "clk sl" "in sl" load]
foreach row $rows {
  set text [list [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4]]
  foreach value [lrange $row 5 end] {
    lappend text [format %.2f $value]
  }
  puts $table [join $text "\t"]
  puts [format "%-26s %3d %-24s %-7s %7.1f %6.1f %6.1f %6.1f %6.1f %5.1f %7.1f %6.1f %6.1f %5.2f" \
    [lindex $row 0] [lindex $row 1] [lindex $row 2] {*}[lrange $row 4 end]]
}
close $table
puts "times in ps, slews 10-90% in ps, load in fF on the first stage's output"
puts "resolution report complete: $total bits"
