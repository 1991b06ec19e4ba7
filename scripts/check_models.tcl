source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set model_file [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$view_dir/trq_${mode}_[dict get {slow ss fast ff} $corner].lib"}]
set layout_db [expr {[info exists ::env(MODEL_DB)] ? $::env(MODEL_DB) : "$build_dir/11_final.odb"}]
set layout_spef [expr {[info exists ::env(MODEL_SPEF)] ? $::env(MODEL_SPEF) : "$build_dir/11_final.spef"}]
set tolerance 2.0

# points of the chip's range and of the tables' slowest data edge, as {clock pins} {other pins}
# Ideal is the tables' corner at 0 ps and the port load. Light and heavy drive each input with the constraints' driving
# cell and load each output, with nothing of the chip's own (light) or with the constraints' port load (heavy).
# Slowest gives each input the last data slew of its own setup tables and compares inputs only.
set points {{ideal ideal} {light light} {light heavy} {heavy light} {heavy heavy} {ideal slowest} {light slowest} {heavy slowest}}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# port classes
# The test controls are held by case analysis in both modes, so neither side may time them.
set clk_chains [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $index }]
set classes [list \
  input_stream in_clk input {in_data* in_valid in_first in_last} \
  in_ready in_clk output {in_ready} \
  output_stream clk output {out_data* out_valid out_first out_last} \
  out_ready clk input {out_ready} \
  test_ports {} held {scan_en test_mode} \
  scan_in clk input $clk_chains \
  scan_in in_clk input {scan_in[15]} \
  scan_out clk output [string map {scan_in scan_out} $clk_chains] \
  scan_out in_clk output {scan_out[15]}]

# liberty reader
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  # The kit's libraries end some simple attributes at the line, without a semicolon.
  regsub -all -line {^(\s*\w+\s*:[^;{}]*?)\s*$} $text {\1;} text
  return [regexp -all -inline {"[^"]*"|[^\s(){};:,"]+|[(){};:,]} $text]
}

proc unquote {token} {
  string trim $token \"
}

# Each statement is {name args body}: an attribute has its value in args and no body, a group has a body.
proc liberty_statements {tokens indexVar {nested 0}} {
  upvar $indexVar index
  set statements {}
  set count [llength $tokens]
  while {$index < $count} {
    set name [lindex $tokens $index]
    incr index
    if {$name eq "\}"} {
      return $statements
    }
    set next [lindex $tokens $index]
    if {$next eq ":"} {
      set value {}
      while {[incr index] < $count && [lindex $tokens $index] ne ";"} {
        lappend value [unquote [lindex $tokens $index]]
      }
      incr index
      lappend statements [list $name $value {}]
    } elseif {$next eq "("} {
      set arguments {}
      while {[incr index] < $count && [lindex $tokens $index] ne ")"} {
        if {[lindex $tokens $index] ne ","} {
          lappend arguments [unquote [lindex $tokens $index]]
        }
      }
      incr index
      if {[lindex $tokens $index] eq "\{"} {
        incr index
        lappend statements [list $name $arguments [liberty_statements $tokens index 1]]
      } else {
        if {[lindex $tokens $index] eq ";"} {
          incr index
        }
        lappend statements [list $name $arguments {}]
      }
    } else {
      error "unexpected '$next' after '$name' at token $index"
    }
  }
  if {$nested} {
    error "the file ends inside a group"
  }
  return $statements
}

proc attribute {statements name} {
  foreach statement $statements {
    if {[lindex $statement 0] eq $name} {
      return [lindex $statement 1]
    }
  }
  return ""
}

proc numbers {text} {
  lmap value [split [join $text " "] ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      error "'$value' is no number"
    }
    set value
  }
}

# A table is {variables indices rows}, with the template's axes unless the table gives its own.
proc read_table {statement templates} {
  lassign $statement name arguments body
  set template [lindex $arguments 0]
  if {$template eq "scalar"} {
    set variables {}
    set indices {}
  } elseif {[dict exists $templates $template]} {
    lassign [dict get $templates $template] variables indices
  } else {
    error "$name uses the unknown template $template"
  }
  foreach axis {1 2} {
    set own [attribute $body index_$axis]
    if {$own ne ""} {
      lset indices [expr {$axis - 1}] [numbers $own]
    }
  }
  set rows {}
  foreach statement $body {
    if {[lindex $statement 0] eq "values"} {
      foreach row [lindex $statement 1] {
        lappend rows [numbers $row]
      }
    }
  }
  set width [expr {[llength $indices] > 1 ? [llength [lindex $indices 1]] : 1}]
  set height [expr {[llength $indices] > 0 ? [llength [lindex $indices 0]] : 1}]
  if {[llength $indices] == 1 && [llength $rows] == 1} {
    set rows [lmap value [lindex $rows 0] { list $value }]
  }
  if {[llength $rows] != $height} {
    error "$name has [llength $rows] rows for $height index values"
  }
  foreach row $rows {
    if {[llength $row] != $width} {
      error "$name has a row of [llength $row] values for $width index values"
    }
  }
  list $variables $indices $rows
}

proc table_templates {library} {
  set templates {}
  foreach statement $library {
    lassign $statement name arguments body
    if {$name ne "lu_table_template"} continue
    set variables {}
    set indices {}
    foreach axis {1 2} {
      set variable [attribute $body variable_$axis]
      if {$variable ne ""} {
        lappend variables $variable
        lappend indices [numbers [attribute $body index_$axis]]
      }
    }
    dict set templates [lindex $arguments 0] [list $variables $indices]
  }
  return $templates
}

proc library_cell {library name} {
  foreach statement $library {
    if {[lindex $statement 0] eq "cell" && [lindex $statement 1 0] eq $name} {
      return [lindex $statement 2]
    }
  }
  return ""
}

proc pin_groups {statements} {
  set pins {}
  foreach statement $statements {
    lassign $statement name arguments body
    if {$name eq "pin"} {
      lappend pins [lindex $arguments 0] $body
    } elseif {$name eq "bus"} {
      lappend pins {*}[pin_groups $body]
    }
  }
  return $pins
}

# {pin {related kind edge} table}, where kind is setup, hold, late or early and edge the data edge
# The writer gives each output the capacitance of its own wire in the block, and the top adds that to the net's load.
set pin_loads {}
proc read_model {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[info commands spoil_model] ne ""} {
    set text [spoil_model $text]
  }
  set index 0
  set top [liberty_statements [liberty_tokens $text] index]
  if {[llength $top] != 1 || [lindex $top 0 0] ne "library"} {
    error "$file holds no single library group"
  }
  set library [lindex $top 0 2]
  if {[attribute $library time_unit] ne "1ps" || [attribute $library capacitive_load_unit] ne "1 fF"} {
    error "$file is not in ps and fF"
  }
  set templates [table_templates $library]
  set cell [library_cell $library trq]
  if {$cell eq ""} {
    error "$file has no cell trq"
  }
  set arcs {}
  foreach {pin body} [pin_groups $cell] {
    dict set arcs $pin {}
    dict set ::pin_loads $pin [attribute $body capacitance]
    foreach statement $body {
      lassign $statement name arguments timing
      if {$name ne "timing"} continue
      set related [attribute $timing related_pin]
      set type [attribute $timing timing_type]
      switch $type {
        setup_rising { set kind setup; set tables {rise_constraint rise fall_constraint fall} }
        hold_rising { set kind hold; set tables {rise_constraint rise fall_constraint fall} }
        rising_edge {
          # The writer gives the early clock-to-output in the group with an sdf_cond.
          set kind [expr {[attribute $timing sdf_cond] ne "" ? "early" : "late"}]
          set tables {cell_rise rise cell_fall fall}
        }
        default { set kind $type; set tables {} }
      }
      foreach {table edge} $tables {
        foreach group $timing {
          if {[lindex $group 0] ne $table} continue
          if {[dict exists $arcs $pin [list $related $kind $edge]]} {
            error "$pin has two $kind $edge arcs from $related"
          }
          dict set arcs $pin [list $related $kind $edge] [read_table $group $templates]
        }
      }
    }
  }
  return $arcs
}

# transition tables of the constraints' driving cell, from its own library
proc driver_transitions {cell pin} {
  set matches [get_lib_cells -quiet */$cell]
  if {[llength $matches] != 1} {
    error "[llength $matches] loaded libraries hold the driving cell $cell"
  }
  set file [get_property [get_property $matches library] filename]
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set text [encoding convertfrom utf-8 [zlib gunzip $text]]
  }

  # The library's header and the one cell are read, since the whole file takes far longer to parse.
  set start [string first "cell ($cell)" $text]
  set header_end [string first "cell (" $text]
  if {$start < 0} {
    error "$file has no cell $cell"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  set index 0
  set top [liberty_statements [liberty_tokens "[string range $text 0 $header_end-1] [string range $text $start $end] \}"] index]
  set library [lindex $top 0 2]
  if {[attribute $library time_unit] ne "1ps" || [string tolower [attribute $library capacitive_load_unit]] ne "1 ff"} {
    error "$file is not in ps and fF"
  }
  set templates [table_templates $library]
  set tables {}
  foreach {name body} [pin_groups [library_cell $library $cell]] {
    if {$name ne $pin} continue
    foreach statement $body {
      if {[lindex $statement 0] ne "timing"} continue
      foreach group [lindex $statement 2] {
        if {[lindex $group 0] in {rise_transition fall_transition}} {
          dict set tables [string map {_transition ""} [lindex $group 0]] [read_table $group $templates]
        }
      }
    }
  }
  if {[dict size $tables] != 2} {
    error "$cell has no rise and fall transition tables on $pin"
  }
  return $tables
}

proc between {axis value extrapolate} {
  set last [expr {[llength $axis] - 1}]
  if {!$extrapolate && ($value < [lindex $axis 0] || $value > [lindex $axis end])} {
    error "$value lies outside the table's index $axis"
  }
  for {set low 0} {$low < $last - 1 && $value > [lindex $axis [expr {$low + 1}]]} {incr low} {}
  set high [expr {min($low + 1, $last)}]
  set span [expr {[lindex $axis $high] - [lindex $axis $low]}]
  list $low $high [expr {$span > 0 ? double($value - [lindex $axis $low]) / $span : 0.0}]
}

# bilinear, inside the table unless asked to extrapolate
proc look_up {table point {extrapolate 0}} {
  lassign $table variables indices rows
  set places {}
  foreach variable $variables axis $indices {
    if {![dict exists $point $variable]} {
      error "no value for the table variable $variable"
    }
    lappend places [between $axis [dict get $point $variable] $extrapolate]
  }
  if {[llength $places] == 0} {
    return [lindex $rows 0 0]
  }
  if {[llength $places] == 1} {
    lappend places {0 0 0.0}
  }
  lassign [lindex $places 0] row_low row_high row_share
  lassign [lindex $places 1] column_low column_high column_share
  set low [expr {[lindex $rows $row_low $column_low] * (1 - $column_share) + [lindex $rows $row_low $column_high] * $column_share}]
  set high [expr {[lindex $rows $row_high $column_low] * (1 - $column_share) + [lindex $rows $row_high $column_high] * $column_share}]
  expr {$low * (1 - $row_share) + $high * $row_share}
}

# layout
foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
foreach liberty [dict get $liberty_files $corner] {
  read_liberty -corner $corner $liberty
}
read_db $layout_db
source $platform_dir/setRC.tcl
read_spef -corner $corner $layout_spef

# constraints as the model had them, without the port driving cell
set mode_sdc [file join [file dirname $func_sdc] trq_$mode.sdc]
set source [open $mode_sdc]
set sdc_text [read $source]
close $source
if {![regexp -line {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)\s.*-pin\s+(\S+)} $sdc_text -> driver_cell driver_pin]
    || ![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc_text -> port_load]} {
  puts "FAIL $mode_sdc sets no driving cell and output load for the chip's range"
  exit 1
}
set target [file tempfile model_sdc /tmp/trq_${mode}_${corner}_check.sdc]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target
# The top derates the model's delay arcs by its own OCV, as it does any cell, so the block's derates are applied to them here.
# Its checks are left alone, since they already hold the derated paths inside the block.
if {![regexp {set_timing_derate -early ([0-9.]+)} $sdc_text -> early_derate] || ![regexp {set_timing_derate -late ([0-9.]+)} $sdc_text -> late_derate]} {
  puts "FAIL $mode_sdc sets no early and late derate"
  exit 1
}
set derates [list late $late_derate early $early_derate]

set ::scan_en_free 0
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]

# Input figures count from the data edge at the port to the clock edge at the clock port, as the model's checks do.
# The port's own input delay drops out, and so does the clock uncertainty, which the model leaves to the top.
proc input_figure {port edge side clock} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained] || [get_name [$end target_clk]] ne $clock} continue
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set figure [expr {$side eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  return $worst
}

# Output figures are the arrival at the port after the launching edge at the clock port.
proc output_figure {port edge side clock} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set figure ""
  foreach end $ends {
    if {[$end is_unconstrained] || [get_name [$end startpoint_clock]] ne $clock} continue
    set launch [sta::time_sta_ui [lindex [[$end startpoint_clock] waveform] 0]]
    set figure [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
  }
  return $figure
}

proc any_path {port} {
  foreach side {max min} {
    foreach end [find_timing_paths -from $port -path_delay $side] {
      if {![$end is_unconstrained]} { return 1 }
    }
  }
  return 0
}

# model
if {[catch {
  if {[info exists ::env(MODEL_CASE)] && $::env(MODEL_CASE) ne ""} {
    source $::env(MODEL_CASE)
  }
  set arcs [read_model $model_file]
} message]} {
  fail "$model_file can't be read: $message"
  exit 1
}

# slews and loads of each point
# Each input takes the slew of the driving cell, itself driven at 0 ps as the constraints have it, into the pin's own
# capacitance in the model plus the chip's load. The layout is given the same slews, not the cell, whose delay would
# otherwise be counted into the clock latency.
if {[catch {set driver [driver_transitions $driver_cell $driver_pin]} message]} {
  fail "the driving cell's slews can't be found: $message"
  exit 1
}
set chip_loads [dict create light 0.0 heavy $port_load]
set clock_ports [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]
set slews {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {![dict exists $pin_loads $name]} continue
  dict set slews $name ideal {rise 0.0 fall 0.0}
  dict for {level extra} $chip_loads {
    set load [expr {[dict get $pin_loads $name] + $extra}]
    foreach edge {rise fall} {
      dict set slews $name $level $edge [look_up [dict get $driver $edge] \
        [dict create input_net_transition 0.0 total_output_net_capacitance $load] 1]
    }
  }
}

# slowest data slews, from each input's setup tables
# Inputs without setup arcs (the clocks and the held test controls) keep their heavy slews there.
foreach name [dict keys $slews] {
  foreach edge {rise fall} {
    dict set slews $name slowest $edge [dict get $slews $name heavy $edge]
    if {![dict exists $arcs $name]} continue
    foreach key [dict keys [dict get $arcs $name]] {
      lassign $key related kind table_edge
      if {$kind ne "setup" || $table_edge ne $edge} continue
      lassign [dict get $arcs $name $key] variables indices
      set axis [lsearch -exact $variables constrained_pin_transition]
      if {$axis < 0} {
        fail "the $kind $edge arc of $name from $related has no data slew axis"
        exit 1
      }
      dict set slews $name slowest $edge [lindex $indices $axis end]
      break
    }
  }
}
set loads [dict merge [dict create ideal $port_load slowest $port_load] $chip_loads]

proc apply_point {clock_level data_level} {
  foreach name [dict keys $::slews] {
    set level [expr {$name in $::clock_ports ? $clock_level : $data_level}]
    set_input_transition -rise [dict get $::slews $name $level rise] [get_ports $name]
    set_input_transition -fall [dict get $::slews $name $level fall] [get_ports $name]
  }
  set_load [dict get $::loads $data_level] [all_outputs]
}

proc slew_range {names level} {
  set values {}
  foreach name $names {
    lappend values {*}[dict values [dict get $::slews $name $level]]
  }
  format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# comparison
puts "model $model_file, mode $mode, corner $corner"
puts "layout $layout_db with $layout_spef"
puts "driving cell $driver_cell, port load $port_load fF, chip load light [dict get $chip_loads light] fF, heavy [dict get $chip_loads heavy] fF, tolerance $tolerance ps"
set worst {}
set worst_point {}
set lowest {}
set compared {}
set classed {}
set first 1
foreach point $points {
  lassign $point clock_level data_level
  apply_point $clock_level $data_level
  dict set worst_point $point {0.0 "" "" "" 0.0 0.0 {}}
  foreach {class clock direction patterns} $classes {
    if {$data_level eq "slowest" && $direction ne "input"} continue
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      if {$first} {
        fail "$class: no port matches $patterns"
      }
      continue
    }
    foreach port $ports {
      set name [get_name $port]
      if {$first} {
        lappend classed $name
      }
      if {![dict exists $arcs $name]} {
        if {$first} {
          fail "$class: the model has no pin $name"
        }
        continue
      }
      set model [dict get $arcs $name]
      if {$direction eq "held"} {
        if {$first && [dict size $model] > 0} {
          fail "$class: the model times $name, which the mode holds constant"
        }
        if {$first && [any_path $port]} {
          fail "$class: the layout times $name, which the mode holds constant"
        }
        dict incr compared $class 0
        continue
      }
      set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      set clock_slew [dict get $slews $clock_port $clock_level rise]
      set kinds [expr {$direction eq "input" ? {setup max hold min} : {late max early min}}]
      foreach {kind side} $kinds {
        foreach edge {rise fall} {
          set key [list $clock_port $kind $edge]
          if {$direction eq "input"} {
            set flow [input_figure $port $edge $side $clock]
          } else {
            set flow [output_figure $port $edge $side $clock]
          }
          if {![dict exists $model $key]} {
            if {$first} {
              fail "$class: $name has no $kind $edge arc from $clock_port in the model"
            }
            continue
          }
          if {$flow eq ""} {
            if {$first} {
              fail "$class: $name has a $kind $edge arc from $clock_port in the model but no such path in the layout"
            }
            continue
          }
          if {[catch {
            if {$direction eq "input"} {
              set data_slew [dict get $slews $name $data_level $edge]
              set at [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew]
            } else {
              set net_load [expr {[dict get $loads $data_level] + [dict get $pin_loads $name]}]
              set at [dict create input_net_transition $clock_slew total_output_net_capacitance $net_load]
            }
            set value [look_up [dict get $model $key] $at]
          } message]} {
            fail "$class: $name $kind $edge from $clock_port at clock $clock_level, data $data_level can't be looked up: $message"
            continue
          }
          if {$direction eq "output"} {
            set value [expr {$value * [dict get $derates $kind]}]
          }
          set difference [expr {$value - $flow}]
          set found [list $difference $name $kind $edge $value $flow $point]
          dict incr compared $class
          if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
            dict set worst $class $found
          }
          if {![dict exists $lowest $class] || $difference < [lindex [dict get $lowest $class] 0]} {
            dict set lowest $class $found
          }
          if {abs($difference) > abs([lindex [dict get $worst_point $point] 0])} {
            dict set worst_point $point $found
          }
          if {abs($difference) > $tolerance} {
            fail [format "%s: %s %s %s from %s at clock %s, data %s, model %.2f ps, layout %.2f ps, difference %.2f ps, allowed %.2f to %.2f ps" \
              $class $name $kind $edge $clock_port $clock_level $data_level $value $flow $difference -$tolerance $tolerance]
          }
        }
      }
      if {$first} {
        foreach key [dict keys $model] {
          if {[lindex $key 0] ne $clock_port && [lindex $key 1] in {setup hold late early}} {
            fail "$class: $name has a [lindex $key 1] arc from [lindex $key 0], not from $clock_port"
          }
        }
      }
    }
  }
  set first 0
}

# summary
# The last column gives the model's lowest value against the layout, where it is most optimistic.
set overall {0.0 "" "" "" 0.0 0.0 {}}
set overall_lowest {0.0 "" "" "" 0.0 0.0 {}}
puts [format "%-14s %6s  %-58s %s" class arcs "largest difference" "lowest difference"]
foreach class [dict keys $compared] {
  if {![dict exists $worst $class]} {
    puts [format "%-14s %6d  none, held constant" $class [dict get $compared $class]]
    continue
  }
  lassign [dict get $worst $class] difference name kind edge value flow point
  lassign [dict get $lowest $class] low other other_kind other_edge - - other_point
  puts [format "%-14s %6d  %6.2f ps  %-47s %6.2f ps  %s" $class [dict get $compared $class] $difference \
    "$name $kind $edge at [join $point /]" $low "$other $other_kind $other_edge at [join $other_point /]"]
  if {abs($difference) >= abs([lindex $overall 0])} {
    set overall [dict get $worst $class]
  }
  if {$low <= [lindex $overall_lowest 0]} {
    set overall_lowest [dict get $lowest $class]
  }
}
lassign $overall difference name kind edge value flow point
lassign $overall_lowest low other other_kind other_edge - - other_point
puts [format "%-14s %6d  %6.2f ps  %-47s %6.2f ps  %s" overall [tcl::mathop::+ {*}[dict values $compared]] $difference \
  "$name $kind $edge at [join $point /]" $low "$other $other_kind $other_edge at [join $other_point /]"]

set data_ports {}
foreach name [dict keys $slews] {
  if {$name ni $clock_ports} {
    lappend data_ports $name
  }
}
puts [format "%-14s %-18s %-18s %-8s %s" "clock/data" "clock slew" "input slew" "load" "largest difference"]
foreach point $points {
  lassign $point clock_level data_level
  lassign [dict get $worst_point $point] difference name kind edge
  puts [format "%-14s %-18s %-18s %-8s %6.2f ps  %s" [join $point /] [slew_range $clock_ports $clock_level] \
    [slew_range $data_ports $data_level] "[format %g [dict get $loads $data_level]] fF" $difference "$name $kind $edge"]
}

set unclassed {}
foreach port [get_ports *] {
  if {[get_name $port] ni $classed} {
    lappend unclassed [get_name $port]
  }
}
puts "not compared: [lsort $unclassed]"

if {$failures > 0} {
  puts "FAIL $failures problems in $model_file"
  exit 1
}
puts "PASS $model_file matches the layout within $tolerance ps"
