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
trq_eco,bench_chain_latency_cycles,45
trq_eco,bench_cycles,96432
trq_eco,bench_mixed_rate,0.956
trq_eco,bench_small_rate,0.637
trq_eco,bench_transform_rate,1.906
trq_eco,cell_area_um2,19032.8
trq_eco,core_area_um2,47570
trq_eco,die_area_um2,48530.4
trq_eco,excepted_endpoints,1190
trq_eco,exceptions,23
trq_eco,hold_slack_ns,0.006132
trq_eco,max_delays_ns,1
trq_eco,period_ns,1
trq_eco,power_mw,67.4299
trq_eco,setup_slack_ns,0.038221
trq_eco,synth_cells,99226
trq_eco,timed_endpoints,95970
trq_eco,wire_length_um,862407
