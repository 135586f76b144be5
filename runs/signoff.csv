name,figure,value
ofe,bench_tile_cycles,1766.5
ofe,cell_area_um2,21982.9
ofe,core_area_um2,65450.5
ofe,die_area_um2,67698.6
ofe,excepted_endpoints,2274
ofe,exceptions,15
ofe,hold_slack_ns,0.00576
ofe,max_delays_ns,10.318
ofe,period_ns,0.909
ofe,power_mw,141.237
ofe,setup_slack_ns,0.005452
ofe,synth_cells,119892
ofe,timed_endpoints,95891
ofe,wire_length_um,982536
