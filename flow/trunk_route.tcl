source flow/load.tcl
source flow/clock_nets.tcl
source flow/held_routes.tcl
read_checkpoint $build_dir/6_2_grt.odb
read_flow_constraints 1
set_thread_count $route_threads

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# TRUNK NETS ALONE
# Every other net has its guides set aside for this stage, so the router
# leaves it unrouted; they come back before the database is written.
set trunks [trunk_nets]
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
  lappend others $net
}
set other_guides [set_guides_aside $others]

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set bottom_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set trunk_level [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set below_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= $bottom_level && $level < $trunk_level} {
    lappend below_layers $layer
  }
}
set window [expr {round($trunk_pin_window_um * $micron)}]
set reach [expr {round($clock_pin_access_um * $micron)}]

# TRUNK ROUNDS
# Below M5 a trunk may only have the via stacks down to its pins, so the
# layers from M2 up are blocked outside small windows at the pins of the
# nets being routed. A window is open to all of them, so a net can still
# jog through another's window: such nets are routed again in the next
# round, with the windows of the rerouted nets alone, while the others are
# held with their double spacing as in the signal stage. Nothing goes above
# the upper trunk layer.
set pending $trunks
set round 0
while {[llength $pending]} {
  incr round
  if {$round > $trunk_rounds} {
    error "[llength $pending] trunk nets still have wire below [lindex $clock_trunk_layers 0] after $trunk_rounds rounds"
  }
  set held {}
  foreach net $trunks {
    if {[$net getWire] ne "NULL" && [lsearch -exact $pending $net] < 0} {
      lappend held $net
    }
  }
  foreach net $pending {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held_count [hold_nets $held $clock_trunk_layers $clock_trunk_spacing]

  set outside [outside_windows $die_box [pin_windows $pending $window] [expr {5 * $micron}]]
  set obstructions {}
  foreach layer $below_layers {
    lappend obstructions {*}[add_obstructions $layer $outside]
  }

  set_routing_layers -signal $min_routing_layer-[lindex $clock_trunk_layers end]
  detailed_route -output_drc $build_dir/reports/trunk_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
  set violations [detailed_route_num_drvs]

  remove_obstructions $obstructions
  release_nets
  if {$violations > 0} {
    error "trunk round $round left $violations violations"
  }

  set routed $pending
  set pending {}
  set unrouted 0
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } elseif {[stray_segments $net $clock_trunk_layers $reach]} {
      lappend pending $net
    }
  }
  if {$unrouted > 0} {
    error "trunk round $round left $unrouted nets unrouted"
  }
  puts "TRUNK ROUND $round [llength $routed] nets routed, [llength $held] held, [expr {[llength $obstructions] + $held_count}] obstructions, [llength $pending] nets with wire below [lindex $clock_trunk_layers 0] beyond pin access"
}

restore_guides $other_guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]

# TRUNK WIRE BY LAYER
set length {}
foreach net $trunks {
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "box"} continue
    lassign $shape - layer x1 y1 x2 y2
    dict incr length [$layer getName] [expr {max($x2 - $x1, $y2 - $y1)}]
  }
}
set by_layer {}
foreach name [lsort [dict keys $length]] {
  lappend by_layer [format "%s %.1f um" $name [expr {double([dict get $length $name]) / $micron}]]
}
puts "TRUNK ROUTE [llength $trunks] nets in $round rounds, wire [join $by_layer {, }]"
write_db $build_dir/6_2_trunk.odb
