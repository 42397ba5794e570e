name,figure,value
fts_slice,bench_cycles,25451
fts_slice,bench_one_burst_picks_per_cycle,2
fts_slice,bench_picks_per_cycle,2
fts_slice,cell_area_um2,3939.57
fts_slice,core_area_um2,10092.9
fts_slice,die_area_um2,10311.9
fts_slice,excepted_endpoints,0
fts_slice,exceptions,7
fts_slice,hold_slack_ns,0.009188
fts_slice,period_ns,1.111
fts_slice,power_mw,36.4935
fts_slice,setup_slack_ns,0.039289
fts_slice,synth_cells,30834
fts_slice,timed_endpoints,32742
fts_slice,wire_length_um,174947
fts_top,bench_commands_per_cycle,8
fts_top,bench_cycles,9431
fts_top,bench_grant_to_command_cycles,18
fts_top,bench_max_grant_to_command_cycles,18
fts_top,cell_area_um2,6637.82
fts_top,core_area_um2,124683
fts_top,die_area_um2,125484
fts_top,excepted_endpoints,1610
fts_top,exceptions,17
fts_top,hold_slack_ns,0.00468
fts_top,max_delays_ns,1
fts_top,period_ns,1.111
fts_top,power_mw,308.254
fts_top,setup_slack_ns,0.015442
fts_top,synth_cells,37436
fts_top,timed_endpoints,69213
fts_top,wire_length_um,666469
fts_top_eco1,bench_commands_per_cycle,8
fts_top_eco1,bench_commands_per_cycle_masked,7
fts_top_eco1,bench_cycles,9431
fts_top_eco1,bench_grant_to_command_cycles,19
fts_top_eco1,bench_max_grant_to_command_cycles,19
fts_top_eco1,cell_area_um2,6722.49
fts_top_eco1,core_area_um2,124683
fts_top_eco1,die_area_um2,125484
fts_top_eco1,excepted_endpoints,1612
fts_top_eco1,exceptions,16
fts_top_eco1,hold_slack_ns,0.006246
fts_top_eco1,max_delays_ns,1
fts_top_eco1,period_ns,1.111
fts_top_eco1,power_mw,308.358
fts_top_eco1,setup_slack_ns,0.022681
fts_top_eco1,synth_cells,37377
fts_top_eco1,timed_endpoints,76840
fts_top_eco1,wire_length_um,684651
fts_top_eco2,bench_commands_per_cycle,8
fts_top_eco2,bench_commands_per_cycle_masked,7
fts_top_eco2,bench_cycles,9431
fts_top_eco2,bench_grant_to_command_cycles,18
fts_top_eco2,bench_max_grant_to_command_cycles,18
fts_top_eco2,cell_area_um2,6666.33
fts_top_eco2,core_area_um2,124683
fts_top_eco2,die_area_um2,125484
fts_top_eco2,excepted_endpoints,1610
fts_top_eco2,exceptions,17
fts_top_eco2,hold_slack_ns,0.005078
fts_top_eco2,max_delays_ns,1
fts_top_eco2,period_ns,1.111
fts_top_eco2,power_mw,308.286
fts_top_eco2,setup_slack_ns,0.024643
fts_top_eco2,synth_cells,37778
fts_top_eco2,timed_endpoints,69285
fts_top_eco2,wire_length_um,672582
