name,figure,value
trq,bench_chain_latency_cycles,43
trq,bench_cycles,97577
trq,bench_mixed_rate,0.944
trq,bench_small_rate,0.657
trq,cell_area_um2,21199.5
trq,core_area_um2,50562
trq,die_area_um2,51552
trq,excepted_endpoints,5230
trq,exceptions,24
trq,hold_slack_ns,0.006352
trq,max_delays_ns,1
trq,period_ns,1
trq,power_mw,71.3855
trq,setup_slack_ns,-3.99464
trq,synth_cells,109366
trq,timed_endpoints,100428
trq,wire_length_um,1.02187e+06
