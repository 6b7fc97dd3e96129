source flow/load.tcl
read_checkpoint $build_dir/4_pdn.odb
read_constraints
set_flow_dont_use
puts "PADDING [apply_padding] masters"

# BUFFERS
# The buffers that ABC inserted for fanout go; the resizer buffers again
# from placement. Every switching port then gets its own buffer at the pin.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# GLOBAL PLACEMENT
# Timing driven in the flow; CI may ask for the quicker wirelength-driven run,
# which serves its checks of constraints, supplies and macros as well.
if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
  set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
# Routability from the global router: the PACK distance tables (1,100
# registers behind 60 clock gates, with their read multiplexers) cleared
# global routing only after 25 to 40 rounds of detours, and leaf clock nets
# detoured there broke the clock pin slew limit. The placer's own estimate
# put that area under its target, so the global router, with the layers and
# adjustment of the routing stage and the grid stacks set aside as there,
# judges where cells must spread.
set_global_routing_layers
set grid_stacks [set_grid_stacks_aside]
set routability {}
if {$place_routability_use_grt} {
  lappend routability -routability_use_grt
}
lappend routability -routability_target_rc_metric $place_routability_target
if {$place_timing_driven} {
  global_placement -timing_driven -routability_driven {*}$routability -density $place_density
} else {
  global_placement -routability_driven {*}$routability -density $place_density
}
restore_grid_stacks $grid_stacks

estimate_parasitics -placement
report_stage global_place
write_db $build_dir/5_1_global.odb
