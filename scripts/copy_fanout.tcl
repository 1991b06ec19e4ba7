source [file join [file dirname [info script]] ../flow/settings.tcl]

# netlist or database
foreach lef $lef_files {
  read_lef $lef
}
foreach liberty [dict get $liberty_files slow] {
  read_liberty $liberty
}
if {[info exists ::env(COPY_DB)]} {
  read_db $::env(COPY_DB)
} else {
  read_verilog $::env(COPY_NETLIST)
  link_design trq
}
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# A pass-through cell has one signal input, so a buffer, an inverter or a repair buffer.
proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set type [[$iterm getNet] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pass_through {inst} {
  expr {[llength [signal_inputs $inst]] == 1 && ![[$inst getMaster] isSequential]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# gates reached from a net through pass-through cells
proc load_gates {net} {
  set gates {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pass_through $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      } else {
        dict set gates [$inst getName] $inst
      }
    }
  }
  return [dict values $gates]
}

# registers that reach a gate's inputs through pass-through cells
proc source_registers {gate} {
  set found {}
  foreach iterm [signal_inputs $gate] {
    set net [$iterm getNet]
    while {1} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        lappend found [$driver getName]
        break
      }
      if {![pass_through $driver]} {
        break
      }
      set net [[lindex [signal_inputs $driver] 0] getNet]
    }
  }
  return $found
}

# each copy of the odd operand choice
set pattern $::env(COPY_PATTERN)
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {$inst getName} else continue
}]]
set copies [lmap name $names {$block findInst $name}]
if {[llength $copies] == 0} {
  puts "FAIL no register matches $pattern"
  exit 1
}

set foreign 0
foreach copy $copies {
  set name [$copy getName]
  regexp {source_s0\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> pair tap
  set net [output_net $copy]
  set direct [expr {[llength [$net getITerms]] - 1}]
  set gates [load_gates $net]
  set taps {}
  foreach gate $gates {
    foreach register [source_registers $gate] {
      if {[regexp {v1_odd_inverted\\?\[(\d+)\\?\]} $register -> index] || [regexp {g_v2_entry\\?\[(\d+)\\?\]\.odd_inverted} $register -> index]} {
        dict set taps $index 1
      }
    }
  }
  set served [lsort -integer [dict keys $taps]]
  if {$served ne [list $tap]} {
    incr foreign
  }
  puts [format "copy %-34s loads %3d  gates %3d  operand taps %s" $name $direct [llength $gates] $served]
}
# registers that choose each tap's odd operand
# Every register, other than the operand bits, that meets an operand bit at a gate is counted as a select.
set data_pattern {*odd_inverted*}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_inv.* $name] || ![string match $data_pattern $name]} {
    continue
  }
  if {![regexp {v1_odd_inverted\\?\[(\d+)\\?\]} $name -> tap] && ![regexp {g_v2_entry\\?\[(\d+)\\?\]\.odd_inverted} $name -> tap]} {
    continue
  }
  foreach gate [load_gates [output_net $inst]] {
    foreach register [source_registers $gate] {
      if {![string match $data_pattern $register]} {
        dict set selects $tap $register 1
      }
    }
  }
}
foreach tap [lsort -integer [dict keys $selects]] {
  set names [lsort -dictionary [dict keys [dict get $selects $tap]]]
  puts "tap $tap selects [llength $names]: [join [lmap name $names {regsub -all {\\} $name {}}] {, }]"
}
puts "copies [llength $copies], serving a tap other than their own $foreign"
if {$foreign > 0} {
  puts "FAIL $foreign copies of $pattern serve a tap other than their own"
  exit 1
}
