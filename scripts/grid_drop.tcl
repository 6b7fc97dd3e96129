source flow/settings.tcl

set database $build_dir/5_1_global.odb
if {[info exists ::env(GRID_DROP_DB)]} {
  set database $::env(GRID_DROP_DB)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# KIT AT THE TYPICAL CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs tt] $macro_libs] {
  read_liberty $lib
}
read_db $database
read_sdc constraints/herse_henc_func.sdc

# The platform gives M8 and M9 no resistance; the extraction rules' values
# are set here, as in every other stage.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1.0e-10

# LEGAL PLACEMENT
# Global placement leaves cells off the rows, where they touch no rail.
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# POWER
# Macros draw the requirements' figures for IR analysis; the cells draw the
# rest of the sign-off power, by a global activity found by the secant method.
set block [ord::get_db_block]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_mw $master]} {
    set power [dict get $ir_macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set macro_power [expr {$macro_power + $power}]
  } elseif {[[$inst getMaster] isBlock]} {
    error "no IR power for macro [$inst getName] ($master)"
  }
}
set cell_target [expr {$ir_total_mw - $macro_power}]

proc cell_power {activity} {
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  set total 0.0
  report_power -format json > [file join $::report_dir grid_drop_power.json]
  set text [read [set channel [open [file join $::report_dir grid_drop_power.json]]]]
  close $channel
  foreach group {Sequential Combinational Clock} {
    if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $text -> value]} {
      error "no $group power in the report"
    }
    set total [expr {$total + $value * 1e3}]
  }
  return $total
}

set low 0.05
set high 0.2
set power_low [cell_power $low]
set power_high [cell_power $high]
for {set step 0} {$step < 6} {incr step} {
  set activity [expr {$low + ($cell_target - $power_low) * ($high - $low) / ($power_high - $power_low)}]
  set power [cell_power $activity]
  if {abs($power - $cell_target) < 0.005 * $cell_target} break
  set low $high
  set power_low $power_high
  set high $activity
  set power_high $power
}
if {abs($power - $cell_target) >= 0.005 * $cell_target} {
  error "cell power [format %.1f $power] mW, wanted [format %.1f $cell_target] mW"
}
puts [format "POWER cells %.1f mW at activity %.3f, macros %.1f mW, total %.1f mW" \
  $power $activity $macro_power [expr {$power + $macro_power}]]

# STATIC DROP
# Each net is fed at its M9 block pins. The worst instance comes from the
# solver's instance voltages.
set failed 0
foreach {net_name supply} [list VDD $ir_supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $supply
  set voltages $report_dir/grid_drop_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages -error_file $report_dir/grid_drop_$net_name.rpt
  set worst_drop -1.0
  set worst_name {}
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($supply - [lindex $fields end])}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_name [lindex $fields 0]
    }
  }
  close $channel
  if {$worst_name eq {}} {
    error "no instance voltages for $net_name"
  }
  set percent [expr {100.0 * $worst_drop / $ir_supply_volts}]
  set worst [$block findInst $worst_name]
  set place {}
  if {$worst ne "NULL"} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set place [format " at (%.1f, %.1f) um" [expr {[[$worst getBBox] xMin] / $micron}] [expr {[[$worst getBBox] yMin] / $micron}]]
  }
  set verdict PASS
  if {$percent > $ir_drop_limit_pct} {
    set verdict FAIL
    incr failed
  }
  puts [format "DROP %s %s %.2f%% (%.1f mV) worst %s%s, limit %.1f%%, budget %.1f%%" $verdict $net_name $percent \
    [expr {$worst_drop * 1e3}] $worst_name $place $ir_drop_limit_pct $ir_drop_budget_pct]
}
if {$failed} {
  error "$failed rails over the static drop limit"
}
