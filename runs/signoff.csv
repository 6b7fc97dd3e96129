name,figure,value
herse_henc,bench_cycles,41260
herse_henc,bench_group_cycles,2553
herse_henc,cell_area_um2,11547.6
herse_henc,core_area_um2,47474.6
herse_henc,die_area_um2,49381.4
herse_henc,excepted_endpoints,38536
herse_henc,exceptions,14
herse_henc,hold_slack_ns,0.006862
herse_henc,max_delays_ns,7.774
herse_henc,period_ns,1.11
herse_henc,power_mw,71.3395
herse_henc,setup_slack_ns,0.011165
herse_henc,synth_cells,71934
herse_henc,timed_endpoints,65230
herse_henc,wire_length_um,479931
