source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since with both loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
foreach liberty [dict get $liberty_files $corner] {
  read_liberty -corner $corner $liberty
}
read_db $build_dir/11_final.odb

# constraints without the port driving cell
# The chip top gives the real drivers, and a driving cell here would be counted into every arc of the model.
set view_dir $build_dir/views
file mkdir $view_dir
set source [open $func_sdc]
set sdc_text [read $source]
close $source
set view_sdc $view_dir/trq_func_${corner}_model.sdc
set target [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target

set ::scan_en_free 0
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/11_final.spef

write_timing_model -library_name trq_$corner -cell_name trq -corner $corner $view_dir/trq_$corner.lib

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/trq.lef
  write_sdc -map_hpins $view_dir/trq_func.sdc
  file copy -force $build_dir/11_final.v $view_dir/trq.v
  file copy -force $build_dir/11_final.spef $view_dir/trq.spef
  file copy -force $build_dir/11_final.gds $view_dir/trq.gds
}
