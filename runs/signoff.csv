name,figure,value
eg_finder,bench_cycles_per_event,18
eg_finder,bench_idle_end_ns,32200
eg_finder,bench_idle_start_ns,2200
eg_finder,bench_latency_cycles,13
eg_finder,cell_area_um2,335504
eg_finder,core_area_um2,4.06299e+06
eg_finder,die_area_um2,4.10205e+06
eg_finder,excepted_endpoints,1764
eg_finder,exceptions,16
eg_finder,hold_slack_ns,0.047023
eg_finder,max_delays_ns,12.5
eg_finder,period_ns,12.5
eg_finder,power_mw,147.914
eg_finder,setup_slack_ns,0.239344
eg_finder,synth_cells,17723
eg_finder,timed_endpoints,30725
eg_finder,wire_length_um,1.94652e+06
eg_finder_eco,bench_cycles_per_event,18
eg_finder_eco,bench_idle_end_ns,32200
eg_finder_eco,bench_idle_start_ns,2200
eg_finder_eco,bench_latency_cycles,13
eg_finder_eco,cell_area_um2,335504
eg_finder_eco,core_area_um2,4.06299e+06
eg_finder_eco,die_area_um2,4.10205e+06
eg_finder_eco,excepted_endpoints,1764
eg_finder_eco,exceptions,16
eg_finder_eco,hold_slack_ns,0.047023
eg_finder_eco,max_delays_ns,12.5
eg_finder_eco,period_ns,12.5
eg_finder_eco,power_mw,148.295
eg_finder_eco,setup_slack_ns,0.239344
eg_finder_eco,synth_cells,17723
eg_finder_eco,timed_endpoints,30725
eg_finder_eco,wire_length_um,1.94652e+06
eg_tile,cell_area_um2,141912
eg_tile,core_area_um2,233968
eg_tile,die_area_um2,249312
eg_tile,excepted_endpoints,0
eg_tile,exceptions,1
eg_tile,hold_slack_ns,0.050539
eg_tile,period_ns,12.5
eg_tile,power_mw,13.8525
eg_tile,setup_slack_ns,0.326471
eg_tile,synth_cells,18562
eg_tile,timed_endpoints,10823
eg_tile,wire_length_um,560539
eg_tile_eco,cell_area_um2,142433
eg_tile_eco,core_area_um2,233968
eg_tile_eco,die_area_um2,249312
eg_tile_eco,excepted_endpoints,0
eg_tile_eco,exceptions,1
eg_tile_eco,hold_slack_ns,0.049847
eg_tile_eco,period_ns,12.5
eg_tile_eco,power_mw,13.9359
eg_tile_eco,setup_slack_ns,0.311003
eg_tile_eco,synth_cells,18517
eg_tile_eco,timed_endpoints,10823
eg_tile_eco,wire_length_um,579576
