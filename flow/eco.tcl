source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/6_2_route.odb
read_flow_constraints 1
set_flow_dont_use
set_thread_count $route_threads
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Hold is judged on the routed wires of both corners, since the placement
# and global route estimates read clock wires slower than extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_2_route.spef
}
report_stage eco_before

# CELLS BEFORE THE PATCH
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states]
puts "ECO before: [dict size $before] cells"

# PATCH
# Slew and capacitance first, then setup, then hold with the patch's own
# margin, all on the extracted wires of the routed nets. Pin swaps, clones
# and buffer removal are left out: they move loads between existing nets,
# whose wires would then reach the wrong pins.
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization

# LEGALIZATION
# Cells that the patch neither added nor resized are locked, so that only
# new and resized cells move and the routed wires of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires; the router
# then routes those nets from the incremental guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [llength [$block getInsts]] cells after the patch, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/reports/antenna_eco.txt]} {
  error "antenna violations after the hold patch"
}
write_db $build_dir/6_2_eco.odb
