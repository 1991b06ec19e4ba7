# threshold recovery
# The setup repair sizes every cell together and leaves SLVT cells on paths with slack to spare,
# which at 833 ps took the share of SLVT cells to 41% against a cap of 32%. Each SLVT cell whose
# pins all keep more than the bound in hand goes back to its LVT twin, and a cell whose slack
# then falls under the margin returns to SLVT.
proc slvt_cells {} {
  set cells {}
  foreach inst [get_cells -hier *] {
    if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt {bounds margin} {
  foreach bound $bounds {
    set swapped {}
    foreach inst [slvt_cells] {
      if {[cell_slack $inst] > $bound} {
        set master [get_property $inst ref_name]
        replace_cell $inst [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
        lappend swapped $inst $master
      }
    }
    set restored 0
    foreach {inst master} $swapped {
      if {[cell_slack $inst] < $margin} {
        replace_cell $inst $master
        incr restored
      }
    }
    puts [format "threshold recovery above %s ps: %d cells to LVT, %d back to SLVT, worst slack %s ps" \
      $bound [expr {[llength $swapped] / 2}] $restored [sta::format_time [sta::worst_slack_cmd max] 1]]
  }
}
