source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name in_clk -period 1250 [get_ports in_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Functional mode holds the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low. The layout flow sets scan_en_free so that repair also sees the hold of the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# input stream, in_clk
set in_side [at_mean_arrival in_clk]
set_input_delay {*}$in_side -max 500 [get_ports {in_data* in_valid in_first in_last}]
set_input_delay {*}$in_side -min 0 [get_ports {in_data* in_valid in_first in_last}]
set_output_delay {*}$in_side -max 550 [get_ports in_ready]
set_output_delay {*}$in_side -min 0 [get_ports in_ready]

# output stream, clk
set core_side [at_mean_arrival clk]
set_output_delay {*}$core_side -max 450 [get_ports {out_data* out_valid out_first out_last}]
set_output_delay {*}$core_side -min 0 [get_ports {out_data* out_valid out_first out_last}]
set_input_delay {*}$core_side -max 400 [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]

# test ports
set clk_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
# Chains are shared out by flop count at stitching. The in_clk domain holds under a sixteenth of the flops, so it gets one chain, the last.
set in_clk_chains {scan_in[15]}
set_input_delay {*}$core_side -max 400 [get_ports [concat test_mode scan_en $clk_chains]]
set_input_delay {*}$core_side -min 0 [get_ports [concat test_mode scan_en $clk_chains]]
set_output_delay {*}$core_side -max 400 [get_ports [string map {scan_in scan_out} $clk_chains]]
set_output_delay {*}$core_side -min 0 [get_ports [string map {scan_in scan_out} $clk_chains]]
set_input_delay {*}$in_side -max 500 [get_ports $in_clk_chains]
set_input_delay {*}$in_side -min 0 [get_ports $in_clk_chains]
set_output_delay {*}$in_side -max 500 [get_ports [string map {scan_in scan_out} $in_clk_chains]]
set_output_delay {*}$in_side -min 0 [get_ports [string map {scan_in scan_out} $in_clk_chains]]

# asynchronous resets
# rst_n and in_rst_n assert and release at any time and are sampled only by the reset synchronizers. The port budget and the bound together keep their wires within one core period, and hold has no meaning against an asynchronous source.
set_input_delay {*}$core_side -max 400 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]
set_input_delay {*}$in_side -max 500 [get_ports in_rst_n]
set_input_delay {*}$in_side -min 0 [get_ports in_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n in_rst_n}]
if {[info exists ::scan_en_free] && $::scan_en_free} {
  # Mode shift times the removal of both ports at the asynchronous synchronizers, so the layout flow keeps it for hold repair.
  set_false_path -hold -from [get_ports {rst_n in_rst_n}] -to [get_cells {u_core_rst_sync.g_sampled.stage_meta* u_in_side_rst_sync.g_sampled.stage_meta*}]
} else {
  set_false_path -hold -from [get_ports {rst_n in_rst_n}]
}

# input fifo, in_clk to clk
# The write pointer crosses in Gray code through a two-flop synchronizer. One core period bounds the skew between its bits, and hold between unrelated clocks is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_in_fifo.wr_gray*] -to [get_cells u_in_fifo.u_wr_gray_sync.stage_meta*]
set_false_path -hold -from [get_cells u_in_fifo.wr_gray*] -to [get_cells u_in_fifo.u_wr_gray_sync.stage_meta*]
# The entries are read only under the synchronized write pointer, two core cycles after they were written and held since, so one core period bounds them.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_in_fifo.entry*word*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_in_fifo.entry*word*] -to [get_clocks clk]

# input fifo, clk to in_clk
# The read pointer crosses in Gray code through a two-flop synchronizer, bounded as the write pointer.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_in_fifo.rd_gray*] -to [get_cells u_in_fifo.u_rd_gray_sync.stage_meta*]
set_false_path -hold -from [get_cells u_in_fifo.rd_gray*] -to [get_cells u_in_fifo.u_rd_gray_sync.stage_meta*]
# rd_rst reaches the write side through its own synchronizer and holds for many cycles.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_in_fifo.rd_rst*] -to [get_cells u_in_fifo.u_rd_rst_sync.stage_meta*]
set_false_path -hold -from [get_cells u_in_fifo.rd_rst*] -to [get_cells u_in_fifo.u_rd_rst_sync.stage_meta*]
