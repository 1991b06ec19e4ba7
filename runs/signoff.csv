name,figure,value
trq,bench_chain_latency_cycles,45
trq,bench_cycles,96432
trq,bench_mixed_rate,0.956
trq,bench_small_rate,0.637
trq,bench_transform_rate,1.906
trq,cell_area_um2,18867.5
trq,core_area_um2,47570
trq,die_area_um2,48530.4
trq,excepted_endpoints,1190
trq,exceptions,23
trq,hold_slack_ns,0.006335
trq,max_delays_ns,1
trq,period_ns,1
trq,power_mw,47.1538
trq,setup_slack_ns,0.030568
trq,synth_cells,97335
trq,timed_endpoints,96088
trq,wire_length_um,839452
