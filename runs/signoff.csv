name,figure,value
herse_henc,bench_cycles,38332
herse_henc,bench_group_cycles,2529
herse_henc,cell_area_um2,10678.6
herse_henc,core_area_um2,47474.6
herse_henc,die_area_um2,49381.4
herse_henc,excepted_endpoints,664
herse_henc,exceptions,13
herse_henc,hold_slack_ns,-0.006139
herse_henc,max_delays_ns,1.11
herse_henc,period_ns,1.11
herse_henc,power_mw,70.2436
herse_henc,setup_slack_ns,0.014461
herse_henc,synth_cells,66171
herse_henc,timed_endpoints,50180
herse_henc,wire_length_um,443194
