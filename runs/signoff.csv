name,figure,value
crw,bench_bist_cycles,2560
crw,bench_cycles,4027
crw,bench_latency_cycles,10
crw,bench_segments_per_cycle,1
crw,bench_workload_end_ns,5135.9
crw,bench_workload_start_ns,1109.8
crw,cell_area_um2,9944.13
crw,core_area_um2,29230
crw,die_area_um2,30815.1
crw,excepted_endpoints,396
crw,exceptions,19
crw,hold_slack_ns,0.015119
crw,max_delays_ns,1
crw,period_ns,1
crw,power_mw,190.009
crw,setup_slack_ns,0.005885
crw,synth_cells,71434
crw,timed_endpoints,50039
crw,wire_length_um,448407
