run,commit,stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,std_cells,cell_area_um2,record
synth_ripple,pre-37475ad,synthesis,-620,,,,,,,place_first.rst
place_first,37475ad,detailed placement and repair,-0.4,-0.7,10.1,,,70145,9980.3,place_first.rst
cts_sram_leaf,738c58b,clock tree (stopped before repair),,,,,,,,clock_tree.rst
cts_scan_enable,738c58b,clock tree (stopped in setup repair),-163.6,-3485.9,,,,,,clock_tree.rst
cts_dummy_loads,738c58b,clock tree and repair,-9.5,-16.1,-15.1,,,79393,10916.0,clock_tree.rst
cts,738c58b,clock tree and repair,-4.0,-4.3,-22.4,,,78165,10772.0,clock_tree.rst
grt_estimate,738c58b,global route before repair,-130.7,-20616.0,-22.0,0,,78165,10772.0,global_route.rst
grt,738c58b,global route and repair,-4.2,-8.6,9.8,0,,78622,10811.1,global_route.rst
route,738c58b,detailed route,,,,,0,78622,10811.1,route.rst
final,738c58b,fill and extraction,72.1,0.0,-53.0,,0,78622,10811.1,route.rst
place_frozen,9b00695,detailed placement and repair,0.7,0.0,10.3,,,69523,9947.1,route_frozen.rst
cts_frozen,9b00695,clock tree and repair,-3.1,-12.7,-39.8,,,78000,10774.4,route_frozen.rst
grt_frozen,9b00695,global route and repair,-25.7,-638.1,10.0,0,,78466,10813.3,route_frozen.rst
route_frozen,9b00695,detailed route (extracted),-27.8,-356.6,-8.2,,0,78466,10813.3,route_frozen.rst
eco_frozen,9b00695,threshold patch (extracted),14.5,0.0,-4.3,,0,78466,10813.3,route_frozen.rst
grt_release_stacks,06dbde7,global route and repair (grid stacks counted; stopped in legalization),,,-318.1,0,,,,route_release.rst
grt_release,d0239c6,global route and repair,-30.2,-819.3,10.0,0,,85380,11711.2,route_release.rst
route_release,d0239c6,detailed route (extracted),-34.7,-722.5,-0.7,,0,85380,11711.2,route_release.rst
eco_release,d0239c6,threshold patch (extracted),4.6,0.0,3.0,,0,85380,11711.2,route_release.rst
place_spread,fff89aa,detailed placement and repair (routability target 0.75),0.2,0.0,10.1,,,75516,10760.7,signoff_pass.rst
cts_spread,fff89aa,clock tree and repair,-5.7,-16.6,-21.6,,,84418,11631.1,signoff_pass.rst
grt_spread,fff89aa,global route and repair,-1.0,-4.0,9.9,0,,85150,11692.9,signoff_pass.rst
grt_no_routability,b1509ff,global route (stopped: 50 rounds three times over),,,,,,,,clock_leaf_slew.rst
leaf_trial,fff89aa,leaf route trial script (trunks held),,,,,0,85150,11692.9,clock_leaf_slew.rst
leaf_held,dd4a6ad,leaf route stage (trunks held) and threshold patch (extracted; sign-off routing and DRC failed),0.6,0.0,0.6,,0,85150,11692.9,clock_leaf_slew.rst
leaf_release,6d02c10,leaf route stage (no trunk held; extracted before patch),-4.3,-6.2,-9.9,,0,85150,11692.9,signoff_pass.rst
eco_leaf_release,6d02c10,threshold patch (extracted),0.6,0.0,0.5,,0,85150,11692.9,signoff_pass.rst
rebuild_empty,374750f,make signoff from an empty build area (database byte-identical; SIGNOFF PASS),0.6,0.0,0.5,,0,85150,11692.9,signoff_pass.rst
eco_buffers_release,36a2908,buffer patch on the release threshold patch (extracted; not in the flow),0.6,0.0,7.2,,0,85186,11695.5,eco_buffers.rst
signoff_buffers,bac075f,buffer patch in make final (sign-off PASS; extracted after the buffer patch),0.6,0.0,7.2,,0,85186,11695.5,signoff_buffers.rst
trunk_repair_c,bfdcbc8,trunk repair on the leaf database (M4 free tracks blocked; stopped: 196 trunk pieces after 189),,,,,0,,,trunk_repair.rst
release_1_1,bfdcbc8,signoff run --release on the database of bac075f (SIGNOFF PASS 30),0.6,0.0,7.2,,0,85186,11695.5,signoff_buffers.rst
signoff_margin,db2ee2a,threshold patch setup margin 10 ps and buffer patch (sign-off PASS; extracted after the buffer patch),13.8,0.0,7.2,,0,85187,11695.6,signoff_margin.rst
release_1_2,621ff6c,signoff run --release on the database of db2ee2a (SIGNOFF PASS 30),13.8,0.0,7.2,,0,85187,11695.6,signoff_margin.rst
route_rebuild_1_2,a823dd6,detailed route of the release 1.2 flow rebuilt from a clean checkout (exact check 7129 trunk pieces; former count 189),,,,,0,85150,11692.9,trunk_exact.rst
cts_gates,eb3cc30,clock tree and repair (clock gates drive their registers; 268 trunk nets),-3.3,-6.1,-19.9,,,84091,11599.1,clock_gates.rst
grt_gates,eb3cc30,global route and repair (3 extra rounds),-2.5,-5.4,9.9,0,,84593,11641.2,clock_gates.rst
route_gates,eb3cc30,detailed route (exact check 5907 trunk pieces; former count 121),,,,,0,84593,11641.2,clock_gates.rst
place_fixes,5dc070d,detailed placement and repair (RTL with the release fixes),0.1,,10.5,,,75457,10776.7,release_fixes.rst
grt_sram_late,5dc070d,global route and repair (stopped: GRT-0116 after 1015 hold buffers; SRAM clocks 115 ps late at FF),,,,,,,,release_fixes.rst
cts_sram_feeds,06dc82f,clock tree and repair (SRAM feed buffers),-3.2,,-56.7,,,83883,11601.3,release_fixes.rst
grt_sram_feeds,06dc82f,global route and repair (4 extra rounds),-0.3,,9.2,0,,85033,11690.2,release_fixes.rst
route_sram_feeds,06dc82f,detailed route (exact check 5712 trunk pieces),,,,,0,85033,11690.2,release_fixes.rst
leaf_names,06dc82f,leaf route stage (stopped: fresh check Corner Spacing 8 to 9; fault names not matched),,,,,,85033,11690.2,release_fixes.rst
leaf_words,127cfa8,leaf route stage (second pass routed 2 nets again; fresh check passes),,,,,0,85033,11690.2,release_fixes.rst
eco_fixes,127cfa8,threshold patch (extracted),10.8,0.0,3.0,,0,85033,11690.2,release_fixes.rst
buffers_fixes,127cfa8,buffer patch (extracted; 134 cells),10.8,0.0,7.0,,0,85167,11700.3,release_fixes.rst
signoff_fixes,127cfa8,full signoff run --record (SIGNOFF OPEN: goals open on throughput 2553),10.8,0.0,7.0,,0,85167,11700.3,release_fixes.rst
synth_ready,74c0ba4,synthesis (RTL with the ready mend),,,,,,71943,,ready_port.rst
place_ready,74c0ba4,detailed placement and repair,-1.7,-1.7,10.2,,,75970,10806.3,ready_port.rst
cts_ready,74c0ba4,clock tree and repair,-2.5,-3.1,-43.2,,,83961,11599.2,ready_port.rst
grt_ready,74c0ba4,global route and repair,-17.5,-170.0,9.8,0,,84885,11673.2,ready_port.rst
route_ready,74c0ba4,detailed route,,,,,0,84885,11673.2,ready_port.rst
leaf_ready,74c0ba4,leaf route stage (stopped: 162 violations in the boxes of 22 leaves),,,,,162,84885,11673.2,ready_port.rst
leaf_rebuild,69c4111,leaf route stage (spanning-tree measure: no leaf detoured),,,,,0,84885,11673.2,ready_port.rst
eco_rebuild,69c4111,threshold patch (extracted),11.4,0.0,3.0,,,84885,11673.2,ready_port.rst
buffers_rebuild,be05075,buffer patch (estimate before routing; routing stopped on 7 rule-check markers after 2 passes),11.4,,7.0,,,85010,,ready_port.rst
buffers_ready,7704eb9,buffer patch (extracted; routed in its second session),11.2,0.0,6.9,,0,85010,11682.4,ready_port.rst
signoff_ready,7704eb9,sign-off (filled database),11.2,,6.9,,0,80388,11547.6,ready_port.rst
