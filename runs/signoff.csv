name,figure,value
trq,bench_chain_latency_cycles,43
trq,bench_cycles,97269
trq,bench_mixed_rate,0.947
trq,bench_small_rate,0.657
trq,bench_transform_rate,1.885
trq,cell_area_um2,18922.5
trq,core_area_um2,47202.3
trq,die_area_um2,48159.1
trq,excepted_endpoints,1190
trq,exceptions,23
trq,hold_slack_ns,0.005009
trq,max_delays_ns,1
trq,period_ns,1
trq,power_mw,67.0158
trq,setup_slack_ns,0.025399
trq,synth_cells,100425
trq,timed_endpoints,87876
trq,wire_length_um,879866
