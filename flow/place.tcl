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
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

estimate_parasitics -placement
report_stage global_place
write_db $build_dir/5_1_global.odb
