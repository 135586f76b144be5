name,figure,value
ofe,bench_tile_cycles,1766.5
ofe,cell_area_um2,21626.3
ofe,core_area_um2,65450.5
ofe,die_area_um2,67698.6
ofe,excepted_endpoints,2196
ofe,exceptions,15
ofe,hold_slack_ns,0.00808
ofe,max_delays_ns,10.318
ofe,period_ns,0.909
ofe,power_mw,137.579
ofe,setup_slack_ns,0.010661
ofe,synth_cells,119226
ofe,timed_endpoints,95635
ofe,wire_length_um,966368
