name,figure,value
colfax_l2c,bench_cycles,2162
colfax_l2c,bench_link_busy_pct,100
colfax_l2c,bench_window_end_ns,52133
colfax_l2c,bench_window_start_ns,31140
colfax_l2c,cell_area_um2,1.33917e+06
colfax_l2c,core_area_um2,5.14382e+06
colfax_l2c,die_area_um2,8.67892e+06
colfax_l2c,excepted_endpoints,11392
colfax_l2c,exceptions,24
colfax_l2c,hold_slack_ns,0.051613
colfax_l2c,max_delays_ns,79.708
colfax_l2c,period_ns,9.708
colfax_l2c,power_mw,173.697
colfax_l2c,setup_slack_ns,0.058034
colfax_l2c,synth_cells,40514
colfax_l2c,timed_endpoints,74830
colfax_l2c,wire_length_um,5.30157e+06
