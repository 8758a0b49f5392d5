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
