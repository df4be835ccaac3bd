name,figure,value
tex_l15,bench_hit_latency_cycles,9
tex_l15,bench_sectors_per_cycle,3.9927
tex_l15,cell_area_um2,18072.1
tex_l15,core_area_um2,83241.8
tex_l15,die_area_um2,86894.5
tex_l15,excepted_endpoints,1472
tex_l15,exceptions,14
tex_l15,hold_slack_ns,0.001421
tex_l15,max_delays_ns,0.9434
tex_l15,period_ns,0.9434
tex_l15,power_mw,159.098
tex_l15,setup_slack_ns,0.051244
tex_l15,synth_cells,76248
tex_l15,timed_endpoints,109452
tex_l15,wire_length_um,1.39431e+06
tex_l15_eco,bench_hit_latency_cycles,9
tex_l15_eco,bench_sectors_per_cycle,3.9927
tex_l15_eco,cell_area_um2,18182.9
tex_l15_eco,core_area_um2,83241.8
tex_l15_eco,die_area_um2,86894.5
tex_l15_eco,eco_touched_cells,1644
tex_l15_eco,excepted_endpoints,1472
tex_l15_eco,exceptions,14
tex_l15_eco,hold_slack_ns,0.006023
tex_l15_eco,max_delays_ns,0.9434
tex_l15_eco,period_ns,0.9434
tex_l15_eco,power_mw,159.159
tex_l15_eco,setup_slack_ns,0.051243
tex_l15_eco,synth_cells,76248
tex_l15_eco,timed_endpoints,109452
tex_l15_eco,wire_length_um,1.39506e+06
tex_l15_meco,bench_hit_latency_cycles,9
tex_l15_meco,bench_sectors_per_cycle,3.9927
tex_l15_meco,cell_area_um2,18182.9
tex_l15_meco,core_area_um2,83241.8
tex_l15_meco,die_area_um2,86894.5
tex_l15_meco,excepted_endpoints,1476
tex_l15_meco,exceptions,14
tex_l15_meco,hold_slack_ns,0.005785
tex_l15_meco,max_delays_ns,0.9434
tex_l15_meco,period_ns,0.9434
tex_l15_meco,power_mw,159.163
tex_l15_meco,setup_slack_ns,0.051255
tex_l15_meco,synth_cells,76566
tex_l15_meco,timed_endpoints,109462
tex_l15_meco,wire_length_um,1.39601e+06
