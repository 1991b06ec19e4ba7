name,figure,value
trq,bench_chain_latency_cycles,44
trq,bench_cycles,96358
trq,bench_mixed_rate,0.956
trq,bench_small_rate,0.637
trq,bench_transform_rate,1.906
trq,cell_area_um2,20125.7
trq,core_area_um2,47570
trq,die_area_um2,48530.4
trq,excepted_endpoints,1190
trq,exceptions,23
trq,hold_slack_ns,0.006597
trq,max_delays_ns,0.833
trq,period_ns,0.833
trq,power_mw,57.9797
trq,setup_slack_ns,0.010255
trq,synth_cells,105409
trq,timed_endpoints,100540
trq,wire_length_um,883903
