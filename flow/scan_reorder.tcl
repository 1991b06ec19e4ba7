# scan order by clock leaf
# The chains were stitched by location before the tree, so a shift hop often runs between flops of two leaf nets,
# and their skew then needs a hold buffer. Within each chain the flops of one leaf net now follow each other, in the
# order in which the chain first met that leaf, so a hop crosses between leaves only at the edge of a group.
set block [ord::get_db_block]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the flop or port behind a scan input, through buffers and inverters
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    if {[scan_flop $driver]} {
      return [list flop $driver]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan net [$net getName] is driven through [$driver getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# cells between flops on the scan paths, which the new order may leave without load
set scan_path_cells {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  set driver [net_driver [[$inst findITerm SI] getNet]]
  while {$driver ne "NULL" && ![scan_flop $driver]} {
    dict set scan_path_cells $driver 1
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set net [[lindex $inputs 0] getNet]
    set driver [expr {[llength [$net getBTerms]] ? "NULL" : [net_driver $net]}]
  }
}

# chains as they stand
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "port"} {
    lappend heads $inst
  } else {
    dict set next $source $inst
  }
}

# the net at the far end of a scan output: the input of the output port's buffer
proc scan_out_load {index} {
  set port_net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set buffer [net_driver $port_net]
  if {$buffer eq "NULL" || [scan_flop $buffer]} {
    error "scan_out\[$index\] has no port buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

set moved 0
set crossings_before 0
set crossings_after 0
foreach head $heads {
  set members [list $head]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  set tail_load NULL
  set index -1
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    set load [scan_out_load $i]
    lassign [scan_source [$load getNet]] kind source
    if {$kind eq "flop" && $source eq [lindex $members end]} {
      set index $i
      set tail_load $load
    }
  }
  if {$index < 0} {
    error "the chain from [$head getName] reaches no scan output"
  }

  # A flop whose functional input is its scan input (a synchronizer's second stage behind its first) stays with the flop before it.
  set units {}
  foreach inst $members {
    set si_net [[$inst findITerm SI] getNet]
    set d_term [$inst findITerm D]
    if {[llength $units] && $d_term ne "NULL" && [$d_term getNet] eq $si_net} {
      set last [lindex $units end]
      lset units end [lappend last $inst]
    } else {
      lappend units [list $inst]
    }
  }

  # leaf rank: the place at which the chain first meets each leaf net
  set rank {}
  set keyed {}
  set position 0
  set last_leaf ""
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr crossings_before
    }
    set last_leaf $leaf
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    lappend keyed [list [dict get $rank $leaf] $position $unit]
    incr position
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  set crossings_after [expr {$crossings_after + [dict size $rank] - 1}]

  # stitch again: the head's scan input keeps the net from scan_in, and each flop's scan input takes the output of the one before
  set head_net [[$head findITerm SI] getNet]
  set previous $head_net
  foreach inst $ordered {
    set term [$inst findITerm SI]
    if {[$term getNet] ne $previous} {
      $term disconnect
      $term connect $previous
      incr moved
    }
    set previous [[$inst getFirstOutput] getNet]
  }
  if {[$tail_load getNet] ne $previous} {
    $tail_load disconnect
    $tail_load connect $previous
  }
}

# buffers and inverters of the old scan paths left with no load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [dict keys $scan_path_cells] {
    if {![dict exists $scan_path_cells $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      dict unset scan_path_cells $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "scan order by clock leaf: [llength $heads] chains, $moved scan inputs moved, leaf changes along the chains $crossings_before to $crossings_after, $removed cells without load removed"
