name,figure,value
bsu,bench_tile_cycles,3526
bsu,cell_area_um2,554322
bsu,core_area_um2,4.95973e+06
bsu,die_area_um2,5.05751e+06
bsu,die_aspect_ratio,1.5
bsu,excepted_endpoints,2882
bsu,exceptions,15
bsu,hold_slack_ns,0.05534
bsu,max_delays_ns,13.333
bsu,period_ns,13.333
bsu,power_mw,84.0302
bsu,setup_slack_ns,0.451174
bsu,synth_cells,45727
bsu,timed_endpoints,32248
bsu,wire_length_um,3.72181e+06
bsu_eco,bench_tile_cycles,3526
bsu_eco,cell_area_um2,560544
bsu_eco,core_area_um2,4.95973e+06
bsu_eco,die_area_um2,5.05751e+06
bsu_eco,die_aspect_ratio,1.5
bsu_eco,eco_cells_changed,388
bsu_eco,excepted_endpoints,2902
bsu_eco,exceptions,15
bsu_eco,hold_slack_ns,0.054844
bsu_eco,max_delays_ns,13.333
bsu_eco,period_ns,13.333
bsu_eco,power_mw,84.2756
bsu_eco,setup_slack_ns,0.423908
bsu_eco,synth_cells,43973
bsu_eco,timed_endpoints,32426
bsu_eco,wire_length_um,3.82047e+06
