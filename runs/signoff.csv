name,figure,value
bsu,bench_tile_cycles,3526
bsu,cell_area_um2,600597
bsu,core_area_um2,4.95973e+06
bsu,die_area_um2,5.05751e+06
bsu,excepted_endpoints,2368
bsu,exceptions,15
bsu,hold_slack_ns,0.013748
bsu,max_delays_ns,13.333
bsu,period_ns,13.333
bsu,power_mw,77.9832
bsu,setup_slack_ns,-0.669637
bsu,synth_cells,43223
bsu,timed_endpoints,28924
bsu,wire_length_um,5.60882e+06
