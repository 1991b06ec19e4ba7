source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/7_clock_tree.odb 1
source [file join [file dirname [info script]] product_rules.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

set_global_routing_layer_adjustment [string map {- -} $signal_layers] $route_adjustment
global_route -congestion_report_file $build_dir/8_congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_both $setup_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 8_global_route
write_stage 8_global_route
