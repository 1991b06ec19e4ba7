source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/9_detail_route.odb 1
source [file join [file dirname [info script]] product_rules.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

proc load_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

# timing repair on extracted wires
# Hold on the short scan hops and at the SRAM data inputs moves by a few picoseconds once the wires are extracted. The routed design is repaired in place, and only the nets of new or moved cells are routed again.
set_case_analysis 0 [get_ports scan_en]
load_extraction 10_route_eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/10_route_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -verbose 1
check_antennas

load_extraction 10_route_eco
report_stage 10_route_eco
write_stage 10_route_eco
