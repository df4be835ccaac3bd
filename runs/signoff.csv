name,figure,value
tex_l15,bench_hit_latency_cycles,9
tex_l15,bench_sectors_per_cycle,3.9927
tex_l15,cell_area_um2,17043.6
tex_l15,core_area_um2,83241.8
tex_l15,die_area_um2,86894.5
tex_l15,excepted_endpoints,1472
tex_l15,exceptions,14
tex_l15,hold_slack_ns,0.004219
tex_l15,max_delays_ns,0.9434
tex_l15,period_ns,0.9434
tex_l15,power_mw,158.938
tex_l15,setup_slack_ns,0.060656
tex_l15,synth_cells,71126
tex_l15,timed_endpoints,104216
tex_l15,wire_length_um,1.35175e+06
tex_l15_eco,bench_hit_latency_cycles,9
tex_l15_eco,bench_sectors_per_cycle,3.9927
tex_l15_eco,cell_area_um2,17057.2
tex_l15_eco,core_area_um2,83241.8
tex_l15_eco,die_area_um2,86894.5
tex_l15_eco,eco_touched_cells,278
tex_l15_eco,excepted_endpoints,1472
tex_l15_eco,exceptions,14
tex_l15_eco,hold_slack_ns,0.002043
tex_l15_eco,max_delays_ns,0.9434
tex_l15_eco,period_ns,0.9434
tex_l15_eco,power_mw,158.945
tex_l15_eco,setup_slack_ns,0.060656
tex_l15_eco,synth_cells,71126
tex_l15_eco,timed_endpoints,104216
tex_l15_eco,wire_length_um,1.35176e+06
