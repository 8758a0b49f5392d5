name,figure,value
force_tile,bench_workload_end_ns,5153.5
force_tile,bench_workload_start_ns,10.5
force_tile,cell_area_um2,2409.55
force_tile,core_area_um2,3838.18
force_tile,die_area_um2,3909.26
force_tile,excepted_endpoints,0
force_tile,exceptions,1
force_tile,hold_slack_ns,0.01167
force_tile,period_ns,1
force_tile,power_mw,11.2529
force_tile,setup_slack_ns,0.058074
force_tile,synth_cells,13646
force_tile,timed_endpoints,16626
force_tile,wire_length_um,52087.5
hambo_fpc,bench_interactions_per_cycle,7.967
hambo_fpc,bench_workload_end_ns,15932.5
hambo_fpc,bench_workload_start_ns,5650.5
hambo_fpc,cell_area_um2,6744.65
hambo_fpc,core_area_um2,68486.3
hambo_fpc,die_area_um2,68486.3
hambo_fpc,excepted_endpoints,348
hambo_fpc,exceptions,9
hambo_fpc,hold_slack_ns,0.009143
hambo_fpc,max_delays_ns,31
hambo_fpc,period_ns,1
hambo_fpc,power_mw,153.616
hambo_fpc,setup_slack_ns,0.122174
hambo_fpc,synth_cells,24259
hambo_fpc,timed_endpoints,63435
hambo_fpc,wire_length_um,442644
