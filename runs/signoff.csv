name,figure,value
eg_tile,cell_area_um2,141616
eg_tile,core_area_um2,233968
eg_tile,die_area_um2,249312
eg_tile,excepted_endpoints,0
eg_tile,exceptions,1
eg_tile,hold_slack_ns,0.049012
eg_tile,period_ns,12.5
eg_tile,power_mw,13.7107
eg_tile,setup_slack_ns,0.616012
eg_tile,synth_cells,18562
eg_tile,timed_endpoints,10823
eg_tile,wire_length_um,568988
