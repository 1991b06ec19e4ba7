# Periclase-TRQ, flat block on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# planned size at synthesis, corrected from the first synthesis at the smallest
# transform width; the size check allows 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 3.0

# corners: SS 0.63 V 100 C for setup and hold, FF for hold, TT for power and IR drop
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# Gray pointers and reset synchronizers: within one period of the faster clock
max_delay_ns = 0.833

# clocks
# core clock of the 1.2 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["in_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# virtual or other clocks in functional mode
[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, west edge, from the entropy decoder
[[timing.port]]
name = ["in_data", "in_valid", "in_first", "in_last"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 5.0

# output stream, east edge, to the entropy encoder
[[timing.port]]
name = ["out_data", "out_valid", "out_first", "out_last"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

# test and other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's macro powers for IR drop, 3 mW and 2 mW at 1.0 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram_256x64 = 2.4

# sustained rates, samples per core cycle, and the 4x4 luma chain
[[goal]]
figure = "bench_mixed_rate"
min = 0.8

# 4x4-only content at 0.75 Gsamples/s, a 4K60 4:2:0 stream in real time at 1.2 GHz
# (at least 0.3 before the 1.2 GHz grade)
[[goal]]
figure = "bench_small_rate"
min = 0.625

[[goal]]
figure = "bench_chain_latency_cycles"
max = 48

# outline fixed at RTL freeze from 52% utilization: die 260.496 um x 186.300 um
[[goal]]
figure = "die_area_um2"
min = 48530
max = 48531
