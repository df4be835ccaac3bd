name,figure,value
tex_l15,bench_hit_latency_cycles,9
tex_l15,bench_sectors_per_cycle,3.9927
tex_l15,cell_area_um2,17103.2
tex_l15,core_area_um2,83241.8
tex_l15,die_area_um2,86894.5
tex_l15,excepted_endpoints,1472
tex_l15,exceptions,14
tex_l15,hold_slack_ns,0.003832
tex_l15,max_delays_ns,0.9434
tex_l15,period_ns,0.9434
tex_l15,power_mw,158.736
tex_l15,setup_slack_ns,0.049651
tex_l15,synth_cells,71260
tex_l15,timed_endpoints,104368
tex_l15,wire_length_um,1.32214e+06
tex_l15_eco,bench_hit_latency_cycles,9
tex_l15_eco,bench_sectors_per_cycle,3.9927
tex_l15_eco,cell_area_um2,17220.8
tex_l15_eco,core_area_um2,83241.8
tex_l15_eco,die_area_um2,86894.5
tex_l15_eco,eco_touched_cells,1663
tex_l15_eco,excepted_endpoints,1472
tex_l15_eco,exceptions,14
tex_l15_eco,hold_slack_ns,0.006033
tex_l15_eco,max_delays_ns,0.9434
tex_l15_eco,period_ns,0.9434
tex_l15_eco,power_mw,158.795
tex_l15_eco,setup_slack_ns,0.049582
tex_l15_eco,synth_cells,71260
tex_l15_eco,timed_endpoints,104368
tex_l15_eco,wire_length_um,1.32299e+06
tex_l15_meco,bench_hit_latency_cycles,9
tex_l15_meco,bench_sectors_per_cycle,3.9927
tex_l15_meco,cell_area_um2,17220.8
tex_l15_meco,core_area_um2,83241.8
tex_l15_meco,die_area_um2,86894.5
tex_l15_meco,excepted_endpoints,1476
tex_l15_meco,exceptions,14
tex_l15_meco,hold_slack_ns,0.006033
tex_l15_meco,max_delays_ns,0.9434
tex_l15_meco,period_ns,0.9434
tex_l15_meco,power_mw,158.798
tex_l15_meco,setup_slack_ns,0.048681
tex_l15_meco,synth_cells,71057
tex_l15_meco,timed_endpoints,104378
tex_l15_meco,wire_length_um,1.32397e+06
