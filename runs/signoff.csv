name,figure,value
trq,bench_chain_latency_cycles,43
trq,bench_cycles,95237
trq,bench_mixed_rate,0.968
trq,bench_small_rate,0.657
trq,bench_transform_rate,1.904
trq,cell_area_um2,18711
trq,core_area_um2,47570
trq,die_area_um2,48530.4
trq,excepted_endpoints,1190
trq,exceptions,23
trq,hold_slack_ns,0.007593
trq,max_delays_ns,1
trq,period_ns,1
trq,power_mw,66.8836
trq,setup_slack_ns,0.024753
trq,synth_cells,97929
trq,timed_endpoints,92882
trq,wire_length_um,839978
