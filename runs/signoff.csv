name,figure,value
force_tile,cell_area_um2,2553.31
force_tile,core_area_um2,3865.16
force_tile,die_area_um2,3953
force_tile,excepted_endpoints,0
force_tile,exceptions,2
force_tile,hold_slack_ns,0.011343
force_tile,period_ns,1
force_tile,power_mw,1.23436
force_tile,setup_slack_ns,0.047063
force_tile,synth_cells,13646
force_tile,timed_endpoints,13356
force_tile,wire_length_um,55962.7
hambo_fpc,bench_interactions_per_cycle,7.967
hambo_fpc,cell_area_um2,7361.75
hambo_fpc,core_area_um2,77679
hambo_fpc,die_area_um2,77679
hambo_fpc,excepted_endpoints,348
hambo_fpc,exceptions,10
hambo_fpc,hold_slack_ns,0.008627
hambo_fpc,max_delays_ns,31
hambo_fpc,period_ns,1
hambo_fpc,power_mw,63.0142
hambo_fpc,setup_slack_ns,0.111624
hambo_fpc,synth_cells,24259
hambo_fpc,timed_endpoints,51924
hambo_fpc,wire_length_um,468338
