run,commit,stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,std_cells,cell_area_um2,record
synth_ripple,pre-37475ad,synthesis,-620,,,,,,,place_first.rst
place_first,37475ad,detailed placement and repair,-0.4,-0.7,10.1,,,70145,9980.3,place_first.rst
