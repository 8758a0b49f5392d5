name,figure,value
force_tile,bench_workload_end_ns,4298.019
force_tile,bench_workload_start_ns,8.757
force_tile,cell_area_um2,2474.47386
force_tile,core_area_um2,3987.7758
force_tile,die_area_um2,4061.6235
force_tile,excepted_endpoints,0
force_tile,exceptions,1
force_tile,hold_slack_ns,0.01214
force_tile,period_ns,0.833
force_tile,power_mw,11.398269
force_tile,setup_slack_ns,0.033238
force_tile,synth_cells,13576
force_tile,timed_endpoints,17131
force_tile,wire_length_um,62592.24
force_tile_square,bench_workload_end_ns,4298.019
force_tile_square,bench_workload_start_ns,8.757
force_tile_square,cell_area_um2,2487.94578
force_tile_square,core_area_um2,3991.53744
force_tile_square,die_area_um2,4044.90024
force_tile_square,excepted_endpoints,0
force_tile_square,exceptions,1
force_tile_square,hold_slack_ns,0.012462
force_tile_square,period_ns,0.833
force_tile_square,power_mw,11.56756
force_tile_square,setup_slack_ns,0.0327
force_tile_square,synth_cells,13576
force_tile_square,timed_endpoints,17176
force_tile_square,wire_length_um,66089.163
hambo_fpc,bench_interactions_per_cycle,7.967
hambo_fpc,bench_workload_end_ns,14142.555
hambo_fpc,bench_workload_start_ns,5577.649
hambo_fpc,cell_area_um2,6278.70204
hambo_fpc,core_area_um2,69851.99268
hambo_fpc,die_area_um2,69851.99268
hambo_fpc,excepted_endpoints,356
hambo_fpc,exceptions,9
hambo_fpc,hold_slack_ns,0.004398
hambo_fpc,max_delays_ns,30.833
hambo_fpc,period_ns,0.833
hambo_fpc,power_mw,165.907949
hambo_fpc,setup_slack_ns,0.034909
hambo_fpc,synth_cells,24490
hambo_fpc,timed_endpoints,67283
hambo_fpc,wire_length_um,435888.336
hambo_fpc_square,bench_interactions_per_cycle,7.967
hambo_fpc_square,bench_workload_end_ns,14142.555
hambo_fpc_square,bench_workload_start_ns,5577.649
hambo_fpc_square,cell_area_um2,6243.71004
hambo_fpc_square,core_area_um2,70913.73744
hambo_fpc_square,die_area_um2,70913.73744
hambo_fpc_square,excepted_endpoints,356
hambo_fpc_square,exceptions,9
hambo_fpc_square,hold_slack_ns,0.004007
hambo_fpc_square,max_delays_ns,30.833
hambo_fpc_square,period_ns,0.833
hambo_fpc_square,power_mw,166.740194
hambo_fpc_square,setup_slack_ns,0.044489
hambo_fpc_square,synth_cells,24490
hambo_fpc_square,timed_endpoints,67601
hambo_fpc_square,wire_length_um,433404.306
