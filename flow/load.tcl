source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
define_corners {*}[dict keys $liberty_files]
dict for {corner files} $liberty_files {
  foreach liberty $files {
    read_liberty -corner $corner $liberty
  }
}

proc read_stage {odb {tree 0}} {
  read_db $odb
  set ::scan_en_free 1
  set ::clock_tree_built $tree
  read_sdc $::func_sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

source [file join [file dirname [info script]] vt_recover.tcl]

# Setup is repaired with scan_en held low, as in mode func, since the shift paths have the 10 ns of mode shift. Hold is repaired with scan_en free, so the shift paths get it too.
proc repair_both {setup_margin hold_margin} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  recover_vt $::vt_recover_bounds $::vt_recover_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}

proc report_stage {name} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::build_dir/${name}_worst_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::build_dir/${name}_worst_paths.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $::build_dir/${name}_hold_ends.rpt
  report_design_area
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

proc check_constraints {report} {
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp {Warning} $text]} {
    error "constraints leave paths untimed, see $report"
  }
}
