source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/8_global_route.odb 1
source [file join [file dirname [info script]] product_rules.tcl]

# routing
# The clock trunk nets keep the M5 and M6 guides that global routing gave them.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/9_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

check_antennas

# Timing is reported as mode func has it, with scan_en low.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage 9_detail_route
write_stage 9_detail_route
