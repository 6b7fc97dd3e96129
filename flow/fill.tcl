source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/6_2_eco_buffers.odb
read_flow_constraints 1 0

# FILL
# Every free site of every row gets a filler; the taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/6_3_fill.odb
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# EXTRACTED TIMING
# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage final
report_tree final

# Flop and SRAM clock pins apart: sign-off holds the flops' pins to the limit
# at the typical corner, which the slow corner read here bounds from above.
set worst {flops {0 ""} SRAMs {0 ""}}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "SRAMs" : "flops"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
}
dict for {kind found} $worst {
  puts [format "CLOCK pin slew of %s worst %.1f ps at %s (limit %s)" $kind {*}$found $clock_slew_max_ps]
}
