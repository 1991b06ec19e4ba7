source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/9_detail_route.odb 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 10_final
report_clock_skew -digits 1

write_stage 10_final
write_verilog $build_dir/10_final.v
