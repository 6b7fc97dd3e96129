source flow/load.tcl
read_checkpoint $build_dir/5_2_stitched.odb
set mode $::env(CHECK_MODE)
set out_dir $build_dir/ci
file mkdir $out_dir

# CONSTRAINTS
# func: the functional mode as sign-off reads it. flow: the same with the test
# controls released, as the flow times it, which also covers the shift paths.
# The shift mode itself is left to the early sign-off run. Its SDC does not
# hold scan_en at 1, because OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1.
if {$mode eq "func"} {
  read_sdc constraints/herse_henc_func.sdc
  set_parasitics
} else {
  read_constraints
}
estimate_parasitics -placement
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $out_dir/check_setup_$mode.txt
report_checks -unconstrained -path_delay max -group_path_count 20 > $out_dir/unconstrained_$mode.txt
puts "CHECK $mode endpoints failing setup at global placement: [sta::endpoint_violation_count max]"

if {$mode eq "func"} {
  # LEGAL PLACEMENT
  set_flow_dont_use
  apply_padding
  detailed_placement
  check_placement -verbose

  # SUPPLY
  check_power_grid -net VDD
  check_power_grid -net VSS
  write_db $out_dir/legal.odb
}
