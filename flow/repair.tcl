source flow/load.tcl
read_checkpoint $build_dir/5_2_stitched.odb
read_constraints
set_flow_dont_use
puts "PADDING [apply_padding] masters"
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -max_utilization $repair_max_utilization
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner, hold at the fast one. Clocks are still ideal.
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place
write_db $build_dir/5_3_place.odb
write_def $build_dir/5_3_place.def
