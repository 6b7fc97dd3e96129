name,figure,value
herse_henc,bench_cycles,37854
herse_henc,bench_group_cycles,2480
herse_henc,cell_area_um2,11560.8
herse_henc,core_area_um2,47474.6
herse_henc,die_area_um2,49381.4
herse_henc,excepted_endpoints,664
herse_henc,exceptions,13
herse_henc,hold_slack_ns,0.00719
herse_henc,max_delays_ns,1.11
herse_henc,period_ns,1.11
herse_henc,power_mw,71.5544
herse_henc,setup_slack_ns,0.013841
herse_henc,synth_cells,71261
herse_henc,timed_endpoints,52384
herse_henc,wire_length_um,487859
