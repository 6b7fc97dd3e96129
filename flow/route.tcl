source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/6_2_grt.odb
read_flow_constraints 1
set_thread_count $route_threads

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

if {[check_antennas -report_file $build_dir/reports/antenna_route.txt]} {
  error "antenna violations after detailed routing"
}
write_db $build_dir/6_2_route.odb
