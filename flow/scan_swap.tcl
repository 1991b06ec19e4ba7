source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walk back over buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list pin $driver]
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# reset synchronizers
# Their flops stay plain: the first stage samples rst_n or in_rst_n as data, and the second stage follows it.
set reset_flops {}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set source [source_of [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n in_rst_n}} {
    lappend reset_flops $inst
  }
}
foreach first $reset_flops {
  set nets [list [[$first findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFFHQN* $master] && [[$load getMTerm] getName] eq "D"} {
        lappend reset_flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [$load isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
# The two in_clk synchronizers are built of set-reset flops, which have no scan twin and stay as they are.
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    lappend reset_flops $inst
  }
}
if {[llength $reset_flops] != 8} {
  error "found [llength $reset_flops] reset synchronizer flops, not the 8 of four synchronizers"
}

# swap to scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {$inst in $reset_flops} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getOrigin] x y
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setOrigin $x $y
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, [llength $reset_flops] reset synchronizer flops kept plain"

write_stage 3_scan_swap
