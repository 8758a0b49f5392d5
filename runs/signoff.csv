name,figure,value
force_tile,bench_workload_end_ns,5153.5
force_tile,bench_workload_start_ns,10.5
force_tile,cell_area_um2,2414.89
force_tile,core_area_um2,3912.98
force_tile,die_area_um2,3985.44
force_tile,excepted_endpoints,0
force_tile,exceptions,1
force_tile,hold_slack_ns,0.012435
force_tile,period_ns,1
force_tile,power_mw,9.28296
force_tile,setup_slack_ns,0.034538
force_tile,synth_cells,13233
force_tile,timed_endpoints,16738
force_tile,wire_length_um,61367.9
force_tile_eco,bench_workload_end_ns,5153.5
force_tile_eco,bench_workload_start_ns,10.5
force_tile_eco,cell_area_um2,2414.89
force_tile_eco,core_area_um2,3912.98
force_tile_eco,die_area_um2,3985.44
force_tile_eco,excepted_endpoints,0
force_tile_eco,exceptions,1
force_tile_eco,hold_slack_ns,0.012435
force_tile_eco,period_ns,1
force_tile_eco,power_mw,9.28296
force_tile_eco,setup_slack_ns,0.034538
force_tile_eco,synth_cells,13206
force_tile_eco,timed_endpoints,16738
force_tile_eco,wire_length_um,61368
hambo_fpc,bench_interactions_per_cycle,7.967
hambo_fpc,bench_workload_end_ns,15932.5
hambo_fpc,bench_workload_start_ns,5650.5
hambo_fpc,cell_area_um2,6008
hambo_fpc,core_area_um2,69169.2
hambo_fpc,die_area_um2,69169.2
hambo_fpc,excepted_endpoints,348
hambo_fpc,exceptions,9
hambo_fpc,hold_slack_ns,0.00877
hambo_fpc,max_delays_ns,31
hambo_fpc,period_ns,1
hambo_fpc,power_mw,132.059
hambo_fpc,setup_slack_ns,0.130642
hambo_fpc,synth_cells,25159
hambo_fpc,timed_endpoints,63592
hambo_fpc,wire_length_um,447363
hambo_fpc_eco,bench_interactions_per_cycle,7.967
hambo_fpc_eco,bench_workload_end_ns,15932.5
hambo_fpc_eco,bench_workload_start_ns,5650.5
hambo_fpc_eco,cell_area_um2,6008
hambo_fpc_eco,core_area_um2,69169.2
hambo_fpc_eco,die_area_um2,69169.2
hambo_fpc_eco,excepted_endpoints,348
hambo_fpc_eco,exceptions,9
hambo_fpc_eco,hold_slack_ns,0.00877
hambo_fpc_eco,max_delays_ns,31
hambo_fpc_eco,period_ns,1
hambo_fpc_eco,power_mw,132.059
hambo_fpc_eco,setup_slack_ns,0.130642
hambo_fpc_eco,synth_cells,25159
hambo_fpc_eco,timed_endpoints,63592
hambo_fpc_eco,wire_length_um,447363
