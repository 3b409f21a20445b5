name,figure,value
dup,bench_full_end_ns,154691
dup,bench_full_start_ns,64881.3
dup,bench_idle_end_ns,283341
dup,bench_idle_start_ns,273341
dup,bench_tile_cycles,4655
dup,cell_area_um2,3.60259e+06
dup,core_area_um2,8.13329e+06
dup,die_area_um2,8.25991e+06
dup,excepted_endpoints,1031
dup,exceptions,17
dup,hold_slack_ns,0.052999
dup,max_delays_ns,65.9334
dup,period_ns,6.451
dup,power_mw,217.541
dup,setup_slack_ns,0.14736
dup,synth_cells,201196
dup,timed_endpoints,122164
dup,wire_length_um,1.33632e+07
