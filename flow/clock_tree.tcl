source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/6_detail_place.odb
source [file join [file dirname [info script]] product_rules.tcl]

# clock trees
# The trunk nets keep to M5 and M6 (product_rules.tcl). The SRAMs are sinks of the register tree, so their clock comes with the flops' and not ahead of it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -apply_ndr half
source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_both $setup_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_clock_tree
write_stage 7_clock_tree
