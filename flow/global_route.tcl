source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/6_1_cts.odb
read_flow_constraints 1
set_flow_dont_use
puts "PADDING [apply_padding] masters"

# LAYERS
# Signals on M2 to M7 and the supply on M8 and M9. The clock layer range
# binds only clock nets that drive more than register clock pins, that is
# the trunk nets of the tree stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GRID STACKS SET ASIDE
# The grid's via stacks and their M3 to M7 pieces take few tracks, but the
# global router counts each one against a whole gcell edge; with them in
# place it detoured leaf clock nets by 160 um. They leave for global routing
# and repair and come back, unchanged, before the database is written.
proc grid_stack_shapes {} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6 M7}} continue
          lappend shapes [list $box $wire via $via {*}[$box getViaXY]]
        } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6 M7}} {
          lappend shapes [list $box $wire rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

set grid_stacks {}
foreach shape [grid_stack_shapes] {
  lappend grid_stacks [lrange $shape 1 end]
  odb::dbSBox_destroy [lindex $shape 0]
}
puts "GRID stacks set aside: [llength $grid_stacks] shapes"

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

foreach shape $grid_stacks {
  lassign $shape wire kind object x1 y1 x2 y2
  if {$kind eq "via"} {
    odb::dbSBox_create $wire $object $x1 $y1 STRIPE
  } else {
    odb::dbSBox_create $wire $object $x1 $y1 $x2 $y2 STRIPE
  }
}
set restored {}
foreach shape [grid_stack_shapes] {
  lappend restored [lrange $shape 1 end]
}
if {[lsort $restored] ne [lsort $grid_stacks]} {
  error "grid stacks: [llength $grid_stacks] set aside, [llength $restored] restored, not the same shapes"
}
puts "GRID stacks restored: [llength $restored] shapes"

report_stage global_route
write_guides $build_dir/6_2_route.guide
write_db $build_dir/6_2_grt.odb
