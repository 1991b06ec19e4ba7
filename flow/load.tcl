source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}

proc read_stage {odb} {
  read_db $odb
  set ::scan_en_free 1
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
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
