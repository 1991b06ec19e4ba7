source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/10_route_eco.odb 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 11_final
write_verilog $build_dir/11_final.v

# timing on extracted wires
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_final.spef
read_spef $build_dir/11_final.spef
report_stage 11_final
report_clock_skew -digits 1
