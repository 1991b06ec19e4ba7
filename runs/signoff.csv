name,figure,value
trq,bench_chain_latency_cycles,45
trq,bench_cycles,95991
trq,bench_mixed_rate,0.96
trq,bench_small_rate,0.637
trq,bench_transform_rate,1.906
trq,cell_area_um2,19020.3
trq,core_area_um2,47570
trq,die_area_um2,48530.4
trq,excepted_endpoints,1190
trq,exceptions,23
trq,hold_slack_ns,0.006132
trq,max_delays_ns,1
trq,period_ns,1
trq,power_mw,67.7001
trq,setup_slack_ns,0.038221
trq,synth_cells,98403
trq,timed_endpoints,95926
trq,wire_length_um,860826
