name,figure,value
bsu,bench_tile_cycles,3526
bsu,cell_area_um2,555107
bsu,core_area_um2,4.95973e+06
bsu,die_area_um2,5.05751e+06
bsu,die_aspect_ratio,1.5
bsu,excepted_endpoints,2922
bsu,exceptions,15
bsu,hold_slack_ns,0.056349
bsu,max_delays_ns,13.333
bsu,period_ns,13.333
bsu,power_mw,84.0578
bsu,setup_slack_ns,0.154129
bsu,synth_cells,45727
bsu,timed_endpoints,32268
bsu,wire_length_um,3.72e+06
bsu_eco,bench_tile_cycles,3526
bsu_eco,cell_area_um2,557257
bsu_eco,core_area_um2,4.95973e+06
bsu_eco,die_area_um2,5.05751e+06
bsu_eco,die_aspect_ratio,1.5
bsu_eco,eco_cells_changed,397
bsu_eco,excepted_endpoints,2820
bsu_eco,exceptions,15
bsu_eco,hold_slack_ns,0.037973
bsu_eco,max_delays_ns,13.333
bsu_eco,period_ns,13.333
bsu_eco,power_mw,85.1698
bsu_eco,setup_slack_ns,0.201043
bsu_eco,synth_cells,44254
bsu_eco,timed_endpoints,32452
bsu_eco,wire_length_um,3.82919e+06
