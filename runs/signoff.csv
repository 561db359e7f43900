name,figure,value
vre_tile,bench_cycles,15211
vre_tile,bench_samples_per_tile_cycle,0.5189
vre_tile,cell_area_um2,5997.96
vre_tile,core_area_um2,8142.17
vre_tile,die_area_um2,8536.65
vre_tile,excepted_endpoints,0
vre_tile,exceptions,3
vre_tile,hold_slack_ns,0.006131
vre_tile,period_ns,0.7407
vre_tile,power_mw,11.3068
vre_tile,setup_slack_ns,0.01874
vre_tile,synth_cells,27568
vre_tile,timed_endpoints,39274
vre_tile,wire_length_um,249389
