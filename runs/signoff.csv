name,figure,value
vre_tile,bench_cycles,14805
vre_tile,bench_samples_per_tile_cycle,0.5331
vre_tile,cell_area_um2,5997.96
vre_tile,core_area_um2,8142.17
vre_tile,die_area_um2,8536.65
vre_tile,excepted_endpoints,0
vre_tile,exceptions,3
vre_tile,hold_slack_ns,0.006131
vre_tile,period_ns,0.7407
vre_tile,power_mw,11.4538
vre_tile,setup_slack_ns,0.01874
vre_tile,synth_cells,27568
vre_tile,timed_endpoints,39274
vre_tile,wire_length_um,249389
vre_top,bench_cycles,14805
vre_top,bench_samples_per_tile_cycle,0.5331
vre_top,cell_area_um2,25865.2
vre_top,core_area_um2,155122
vre_top,die_area_um2,156871
vre_top,excepted_endpoints,8342
vre_top,exceptions,17
vre_top,hold_slack_ns,0.002624
vre_top,max_delays_ns,7.2221
vre_top,period_ns,0.7407
vre_top,power_mw,243.777
vre_top,setup_slack_ns,0.005465
vre_top,synth_cells,123949
vre_top,timed_endpoints,164154
vre_top,wire_length_um,1.54984e+06
