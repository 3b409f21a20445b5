name,figure,value
dup,bench_full_end_ns,154691
dup,bench_full_start_ns,64881.3
dup,bench_idle_end_ns,283341
dup,bench_idle_start_ns,273341
dup,bench_tile_cycles,4655
dup,cell_area_um2,3.89878e+06
dup,core_area_um2,6.98797e+06
dup,die_area_um2,7.10537e+06
dup,excepted_endpoints,1071
dup,exceptions,17
dup,hold_slack_ns,0.060314
dup,max_delays_ns,65.9334
dup,period_ns,6.451
dup,power_mw,223.22
dup,setup_slack_ns,0.14742
dup,synth_cells,208457
dup,timed_endpoints,131388
dup,wire_length_um,1.25504e+07
dup_eco,bench_full_end_ns,154691
dup_eco,bench_full_start_ns,64881.3
dup_eco,bench_idle_end_ns,283341
dup_eco,bench_idle_start_ns,273341
dup_eco,bench_tile_cycles,4655
dup_eco,cell_area_um2,3.64994e+06
dup_eco,core_area_um2,6.64988e+06
dup_eco,die_area_um2,6.76442e+06
dup_eco,excepted_endpoints,1071
dup_eco,exceptions,17
dup_eco,hold_slack_ns,0.044363
dup_eco,max_delays_ns,65.9334
dup_eco,period_ns,6.451
dup_eco,power_mw,205.578
dup_eco,setup_slack_ns,0.366087
dup_eco,synth_cells,197569
dup_eco,timed_endpoints,122372
dup_eco,wire_length_um,1.22731e+07
