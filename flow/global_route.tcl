source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/6_1_cts.odb
read_flow_constraints 1
set_flow_dont_use
puts "PADDING [apply_padding] masters"

set_global_routing_layers

set grid_stacks [set_grid_stacks_aside]

# GLOBAL ROUTE
# Any overflow left after the congestion iterations stops the stage.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR
# Slew, capacitance and timing against the routed estimates; moved cells
# are routed again incrementally.
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
detailed_placement -max_displacement $repair_displacement_um
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The technology LEF carries no antenna rules, so the check is expected to
# find nothing; any finding stops the stage.
if {[check_antennas -report_file $build_dir/reports/antenna_grt.txt]} {
  error "antenna violations after global routing"
}

restore_grid_stacks $grid_stacks

report_stage global_route
write_guides $build_dir/6_2_route.guide
write_db $build_dir/6_2_grt.odb
