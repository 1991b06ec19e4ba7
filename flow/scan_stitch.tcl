source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/4_global_place.odb
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# clock domain of a flop: back from its clock pin over gates and buffers to a port
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  }
  return ""
}

# scan flops by domain
set flops {clk {} in_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [input_net $inst CLK]]
  if {$domain ni {clk in_clk}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
}

# synchronizer first stages
# A flop that samples a flop of the other domain is a first stage. Its own second stage follows it in the chain, so that its output feeds one flop only and no chain ends on it.
set follower {}
foreach domain {clk in_clk} {
  foreach inst [dict get $flops $domain] {
    set net [input_net $inst D]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      if {![string match SDFH* [[$source getMaster] getName]]} continue
      if {[clock_port [input_net $source CLK]] eq $domain} continue
      foreach load [[output_net $inst] getITerms] {
        set next [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$next getMaster] getName]]} {
          dict set follower $inst $next
        }
      }
      if {![dict exists $follower $inst]} {
        error "synchronizer stage [$inst getName] has no second stage"
      }
    }
  }
}
set second_stages [dict values $follower]

# chains per domain, by flop count
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops in_clk]]}]
set in_clk_chains [expr {max(1, round($scan_chain_count * double([llength [dict get $flops in_clk]]) / $total))}]
set chain_counts [list clk [expr {$scan_chain_count - $in_clk_chains}] in_clk $in_clk_chains]

# order by location
# Flops are taken in bands of rows, west to east and back in turn, and each domain's order is cut into chains of equal length.
proc location_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int([microns $y] / $::scan_bin_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  list $band $along
}

set chain_index 0
set chains {}
foreach domain {clk in_clk} {
  set units {}
  foreach inst [dict get $flops $domain] {
    if {$inst in $second_stages} continue
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend units [concat [location_key $inst] [list $unit]]
  }
  set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
  set count [dict get $chain_counts $domain]
  set size [expr {double([llength $units]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    foreach unit [lrange $units [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]] {
      lappend members {*}[lindex $unit 2]
    }
    lappend chains [list $chain_index $domain $members]
    incr chain_index
  }
}

# stitch
# The scan flop has only an inverted output, so each chain inverts at every stage.
set ties {}
foreach chain $chains {
  lassign $chain index domain members
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    }
  }
  $port disconnect
  $port connect $previous
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  puts [format "chain %2d %-6s %5d flops, last %s" $index $domain [llength $members] [[lindex $members end] getName]]
}

# tie cells left without loads
foreach inst [lsort -unique $ties] {
  set net [output_net $inst]
  if {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] == 1)} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

read_sdc $func_sdc
check_constraints $build_dir/5_constraints.rpt

write_stage 5_scan_stitch
