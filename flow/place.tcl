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
# Routability: the PACK distance tables (1,100 registers behind 60 clock
# gates, with their read multiplexers) cleared global routing only after 25
# to 40 rounds of detours, and leaf clock nets detoured there broke the clock
# pin slew limit. At its default target the placer's congestion estimate put
# that area under the target and spread nothing; with the target of
# place_routability_target it widens the cells of the worst tiles. Its
# estimate reads the routing stage's layers and adjustment, with the grid
# stacks set aside as in global routing. (The global router as the estimate,
# -routability_use_grt, stopped the timing-driven placer with a floating
# point exception in the legalizer.)
set_global_routing_layers
set grid_stacks [set_grid_stacks_aside]
if {$place_timing_driven} {
  global_placement -timing_driven -routability_driven \
    -routability_target_rc_metric $place_routability_target -density $place_density
} else {
  global_placement -routability_driven \
    -routability_target_rc_metric $place_routability_target -density $place_density
}
restore_grid_stacks $grid_stacks

estimate_parasitics -placement
report_stage global_place
write_db $build_dir/5_1_global.odb
