name,figure,value
eg_tile,cell_area_um2,140131
eg_tile,core_area_um2,233968
eg_tile,die_area_um2,249296
eg_tile,excepted_endpoints,0
eg_tile,exceptions,1
eg_tile,hold_slack_ns,0.037175
eg_tile,period_ns,12.5
eg_tile,power_mw,13.4352
eg_tile,setup_slack_ns,0.480895
eg_tile,synth_cells,18561
eg_tile,timed_endpoints,10823
eg_tile,wire_length_um,534373
