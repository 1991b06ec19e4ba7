# input setup and hold tables
# The writer keeps each input's own wire at its delay under a step at the port, but the late delay of that wire grows
# with the port's slew. Every setup and hold table of the inputs is therefore timed again in the layout at its own
# slews and between them, and is raised where it lies below the layout.
set templates {}
set template ""
set tables {}
set table {}
set pin ""
set related ""
set type ""
set number -1
foreach line $lines {
  incr number
  if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
    dict set templates $template {}
  } elseif {[regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> key value] && $template ne ""} {
    dict set templates $template $key $value
  } elseif {[regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"} $line -> key value]} {
    set value [split [string map {" " ""} $value] ,]
    if {[dict size $table] > 0} {
      dict set table $key $value
    } elseif {$template ne ""} {
      dict set templates $template $key $value
    }
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)} $line -> edge name]} {
    if {$type in {setup_rising hold_rising}} {
      set table [dict create pin $pin clock $related kind [string map {_rising ""} $type] edge $edge template $name]
    }
  } elseif {[dict size $table] > 0 && [regexp {^\s*values\s*\(} $line]} {
    dict set table first $number
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {[dict size $table] > 0} {
      dict set table last [expr {$number - 1}]
      lappend tables $table
      set table {}
    }
    set template ""
  }
}

# slews of every table
set checked {}
set clock_slews {}
set data_slews {}
foreach table $tables {
  set name "[dict get $table pin] [dict get $table kind] [dict get $table edge]"
  if {![dict exists $templates [dict get $table template]]} {
    error "the $name table names the unknown template [dict get $table template]"
  }
  set axes [dict merge [dict get $templates [dict get $table template]] $table]
  if {![dict exists $axes variable_2] || [dict get $axes variable_1] ne "related_pin_transition"
      || [dict get $axes variable_2] ne "constrained_pin_transition" || ![dict exists $axes first]} {
    error "the $name table is not indexed by clock and data slew"
  }
  set rows [regexp -all -inline {"[^"]*"} [join [lrange $lines [dict get $table first] [dict get $table last]] " "]]
  set rows [lmap row $rows { split [string map {" " "" \" ""} $row] , }]
  if {[llength $rows] != [dict get $table last] - [dict get $table first] + 1
      || [llength $rows] != [llength [dict get $axes index_1]]
      || [lsort -unique [lmap row $rows { llength $row }]] != [llength [dict get $axes index_2]]} {
    error "the $name table has [llength $rows] rows on [expr {[dict get $table last] - [dict get $table first] + 1}] lines,\
      not one a line for [llength [dict get $axes index_1]] clock and [llength [dict get $axes index_2]] data slews"
  }
  dict set table clock_axis [dict get $axes index_1]
  dict set table data_axis [dict get $axes index_2]
  dict set table rows $rows
  lappend checked $table
  dict lappend clock_slews [dict get $table clock] {*}[dict get $axes index_1]
  dict lappend data_slews [list [dict get $table pin] [dict get $table edge]] {*}[dict get $axes index_2]
}
set tables $checked
set parts {clock 4 data 8}
proc slew_at {axis index part parts} {
  if {$part == 0} {
    return [lindex $axis $index]
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  expr {$part == $parts ? $high : $low + ($high - $low) * $part / double($parts)}
}
foreach {slews axis_parts} [list clock_slews [dict get $parts clock] data_slews [dict get $parts data]] {
  dict for {key values} [set $slews] {
    set values [lsort -real -unique $values]
    set steps [lindex $values 0]
    for {set index 0} {$index < [llength $values] - 1} {incr index} {
      for {set part 1} {$part <= $axis_parts} {incr part} {
        lappend steps [slew_at $values $index $part $axis_parts]
      }
    }
    dict set $slews $key $steps
  }
}

# layout figures at the tables' slews, at quarters of each clock step and eighths of each data step
# Each counts from the data edge at the port to the clock edge at the clock pin, as the model's checks do: the latest
# data arrival plus the register's setup less the clock latency, or the latency plus the hold less the earliest arrival.
set clock_names {}
set clock_pins {}
foreach clock [all_clocks] {
  set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_names $clock_pin [get_name $clock]
  dict set clock_pins [get_name $clock] $clock_pin
}
proc step {values index} {
  lindex $values [expr {min($index, [llength $values] - 1)}]
}
set clock_steps [tcl::mathfunc::max {*}[lmap values [dict values $clock_slews] { llength $values }]]
set data_steps [tcl::mathfunc::max {*}[lmap values [dict values $data_slews] { llength $values }]]
set figures {}
set bounded {}
for {set clock_step 0} {$clock_step < $clock_steps} {incr clock_step} {
  dict for {clock_pin values} $clock_slews {
    set_input_transition [step $values $clock_step] [get_ports $clock_pin]
  }
  for {set data_step 0} {$data_step < $data_steps} {incr data_step} {
    dict for {key values} $data_slews {
      lassign $key pin edge
      set_input_transition -$edge [step $values $data_step] [get_ports $pin]
    }
    dict for {key values} $data_slews {
      lassign $key pin edge
      foreach {kind side} {setup max hold min} {
        foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_path_delay]} {
            dict set bounded $pin 1
          }
          if {[$end is_unconstrained] || ![$end is_check]} continue
          set clock [get_name [$end target_clk]]
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set figure [expr {$kind eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
          if {![dict exists $clock_pins $clock] || ![dict exists $clock_slews [dict get $clock_pins $clock]]} continue
          set clock_pin [dict get $clock_pins $clock]
          set point [list $pin $kind $edge $clock_pin [step [dict get $clock_slews $clock_pin] $clock_step] [step $values $data_step]]
          if {![dict exists $figures $point] || $figure > [dict get $figures $point]} {
            dict set figures $point $figure
          }
        }
      }
    }
  }
}

# raised entries
# Tables whose layout paths all end at a max-delay bound (the reset ports) are left as written, since the bound
# replaces the register check that their arcs hold. The writer rounds to 0.01 ps, so an entry less than half of
# that below the layout is left as written too.
set rounding 0.005
proc figure {table clock_slew data_slew} {
  set point [list [dict get $table pin] [dict get $table kind] [dict get $table edge] [dict get $table clock] $clock_slew $data_slew]
  if {![dict exists $::figures $point]} {
    error "the layout has no [lindex $point 1] path from [lindex $point 0] ([lindex $point 2]) to the clock of [lindex $point 3]"
  }
  dict get $::figures $point
}

set largest {}
set count 0
foreach table $tables {
  set pin [dict get $table pin]
  set clock_pin [dict get $table clock]
  set kind [dict get $table kind]
  set edge [dict get $table edge]
  set clock_axis [dict get $table clock_axis]
  set data_axis [dict get $table data_axis]
  set rows [dict get $table rows]
  if {![dict exists $clock_names $clock_pin]} {
    error "the $pin $kind $edge table relates to $clock_pin, which is no clock source"
  }
  if {![dict exists $figures [list $pin $kind $edge $clock_pin [lindex $clock_axis 0] [lindex $data_axis 0]]]
      && [dict exists $bounded $pin]} {
    puts "$pin $kind $edge from $clock_pin left as written, its layout paths end at a max-delay bound"
    continue
  }

  # entries at the table's own slews
  set values {}
  foreach row $rows clock_slew $clock_axis {
    lappend values [lmap value $row data_slew $data_axis {
      set figure [figure $table $clock_slew $data_slew]
      expr {$value < $figure - $rounding ? $figure : $value}
    }]
  }

  # interpolation
  # Between its slews a table is read linearly, which falls below a layout figure that bends. Each cell of the table is
  # read at every measured point on its sides and inside, and all four corners are raised by the largest shortfall,
  # so that the cell holds the layout at those points.
  set rises [lrepeat [llength $clock_axis] [lrepeat [llength $data_axis] 0.0]]
  for {set i 0} {$i < [llength $clock_axis] - 1} {incr i} {
    for {set j 0} {$j < [llength $data_axis] - 1} {incr j} {
      lassign [list [lindex $values $i $j] [lindex $values $i $j+1] [lindex $values $i+1 $j] [lindex $values $i+1 $j+1]] \
        low_low low_high high_low high_high
      set shortfall 0.0
      for {set clock_part 0} {$clock_part <= [dict get $parts clock]} {incr clock_part} {
        set clock_share [expr {$clock_part / double([dict get $parts clock])}]
        set clock_slew [slew_at $clock_axis $i $clock_part [dict get $parts clock]]
        for {set data_part 0} {$data_part <= [dict get $parts data]} {incr data_part} {
          set data_share [expr {$data_part / double([dict get $parts data])}]
          set reading [expr {($low_low * (1 - $data_share) + $low_high * $data_share) * (1 - $clock_share)
            + ($high_low * (1 - $data_share) + $high_high * $data_share) * $clock_share}]
          set shortfall [expr {max($shortfall, [figure $table $clock_slew [slew_at $data_axis $j $data_part [dict get $parts data]]] - $reading)}]
        }
      }
      foreach cell_corner [list [list $i $j] [list $i [expr {$j + 1}]] [list [expr {$i + 1}] $j] [list [expr {$i + 1}] [expr {$j + 1}]]] {
        lset rises {*}$cell_corner [expr {max([lindex $rises {*}$cell_corner], $shortfall)}]
      }
    }
  }

  # new rows
  set text_rows {}
  foreach row $rows value_row $values rise_row $rises clock_slew $clock_axis {
    set text_row {}
    foreach written $row value $value_row rise $rise_row data_slew $data_axis {
      set value [expr {$value + $rise}]
      if {$value - $written > $rounding} {
        set raised [expr {ceil($value * 100.0 - 1e-6) / 100.0}]
        set amount [expr {$raised - $written}]
        incr count
        foreach scope [list $kind "$kind $pin"] {
          if {![dict exists $largest $scope] || $amount > [lindex [dict get $largest $scope] 0]} {
            dict set largest $scope [list $amount $rise "$pin $edge at clock $clock_slew ps, data $data_slew ps"]
          }
        }
        set written [regsub {\.$} [regsub {0+$} [format %.2f $raised] ""] ""]
        set written [expr {$written eq "-0" ? "0" : $written}]
      }
      lappend text_row $written
    }
    lappend text_rows [join $text_row ,]
  }
  set first [dict get $table first]
  set last [dict get $table last]
  for {set number $first} {$number <= $last} {incr number} {
    set text "\"[lindex $text_rows [expr {$number - $first}]]\""
    set text [expr {$number == $first ? " values($text" : " $text"}]
    lset lines $number [expr {$number == $last ? "$text);" : "$text,\\"}]
  }
}
foreach kind {setup hold} {
  if {[dict exists $largest $kind]} {
    puts [format "largest %s raise %.2f ps, %.2f ps of it for interpolation, %s" $kind {*}[dict get $largest $kind]]
  } else {
    puts "no $kind entry lay below the layout"
  }
}
puts "$count entries raised in [llength $tables] tables"
foreach scope [lsort -dictionary [dict keys $largest "* *"]] {
  puts [format "%-16s %-6s %5.2f ps, %.2f ps of it for interpolation, %s" [lindex $scope 1] [lindex $scope 0] {*}[dict get $largest $scope]]
}
