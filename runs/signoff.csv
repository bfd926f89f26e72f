name,figure,value
crw,bench_bist_cycles,2560
crw,bench_cycles,4027
crw,bench_latency_cycles,10
crw,bench_segments_per_cycle,1
crw,bench_workload_end_ns,5135.9
crw,bench_workload_start_ns,1109.8
crw,cell_area_um2,10113.6
crw,core_area_um2,29230
crw,die_area_um2,30815.1
crw,excepted_endpoints,420
crw,exceptions,19
crw,hold_slack_ns,0.009176
crw,max_delays_ns,1
crw,period_ns,1
crw,power_mw,190.231
crw,setup_slack_ns,0.010803
crw,synth_cells,71477
crw,timed_endpoints,50318
crw,wire_length_um,435442
crw-eco,bench_bist_cycles,2560
crw-eco,bench_cycles,4027
crw-eco,bench_latency_cycles,10
crw-eco,bench_segments_per_cycle,1
crw-eco,bench_workload_end_ns,5135.9
crw-eco,bench_workload_start_ns,1109.8
crw-eco,cell_area_um2,10058.4
crw-eco,core_area_um2,29230
crw-eco,die_area_um2,30815.1
crw-eco,excepted_endpoints,420
crw-eco,exceptions,19
crw-eco,hold_slack_ns,0.015377
crw-eco,max_delays_ns,1
crw-eco,period_ns,1
crw-eco,power_mw,190.167
crw-eco,setup_slack_ns,0.011694
crw-eco,synth_cells,70537
crw-eco,timed_endpoints,50312
crw-eco,wire_length_um,436579
