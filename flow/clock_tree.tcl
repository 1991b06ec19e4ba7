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

# shift-mode hold into the read side's reset
# With test_mode high, in_rst_n reaches u_in_fifo.rd_rst through the bypass of its synchronizer, a path that the functional constraints, which the repairs read, do not time. Mode shift times it from the in_clk port budget into the later clk tree, and it missed hold by 4.6 ps at FF in run signoff-4. Two buffers ahead of the bypass input, which nothing else reads, give it margin.
foreach stage {1 2} {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins u_in_side_rst_sync.g_sampled.bypass/A2] -buffer_name shift_hold]
  set_dont_touch $buffer
}

repair_both $setup_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_clock_tree
write_stage 7_clock_tree
