# Shift-mode paths into one register behind a clock gate, and the worst
# slacks, for a run record.
source flow/load.tcl
read_checkpoint $::env(SHIFT_DATABASE)
read_sdc $::env(SHIFT_SDC)
set_parasitics
if {[info exists ::env(SHIFT_SPEF)]} {
  read_spef $::env(SHIFT_SPEF)
} else {
  estimate_parasitics -placement
}

# ONE GATED REGISTER
set register [get_cells $::env(SHIFT_REGISTER)]
set inputs [get_pins -of_objects $register -filter "direction == input"]
foreach corner {ss ff} {
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -to $inputs -group_path_count 4]
    puts "SHIFT $corner $label paths into [get_full_name $register]: [llength $paths]"
  }
  report_checks -corner $corner -path_delay min_max -to $inputs -group_path_count 4 -format end -digits 1
}

# WORST SLACK
foreach corner {ss ff} {
  puts "SHIFT $corner worst setup [format %.1f [worst_slack -corner $corner -max]] hold [format %.1f [worst_slack -corner $corner -min]]"
}
