source flow/load.tcl
source flow/clock_nets.tcl
source flow/held_routes.tcl
source flow/trunk_obstructions.tcl
read_checkpoint $build_dir/6_2_leaf.odb
read_flow_constraints 1 0
set_thread_count $route_threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# TRUNK REPAIR (not part of the flow: runs/trunk_repair.rst)
# The detailed router leaves the trunk layers for short jogs on M3 and M4
# where M5 and M6 are crowded, and no per-net layer range binds it. Each
# trunk net with a wire piece below M5 beyond the pin access reach loses its
# wire and is routed again, keeping its guides, while the free track
# intervals of the repair layers round its guides are blocked for the pass
# (flow/trunk_obstructions.tcl). The other nets keep their wires and stay
# ordinary nets, so the router checks the trunks against them as in the
# routing stage. The obstructions go before the database is written; a net
# that strays again is routed again in the next round. The stage stops if
# the trunks end with more pieces below M5 than they had.
set reach [expr {round($clock_pin_access_um * $dbu)}]
set region_margin [expr {round($trunk_repair_region_um * $dbu)}]
set window_margin [expr {round($trunk_repair_window_um * $dbu)}]
set end_margin [expr {round($trunk_repair_end_um * $dbu)}]

set trunks [trunk_nets]
set strays_before [trunk_strays $trunks]
set pending [stray_nets $trunks]
puts "TRUNK REPAIR [llength $pending] of [llength $trunks] trunk nets with $strays_before pieces below [lindex $clock_trunk_layers 0] beyond pin access"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
set round 0
set route_seconds 0
set repaired {}
while {[llength $pending] && $round < $trunk_repair_rounds} {
  incr round
  foreach net $pending {
    if {[$net getGuides] eq {}} {
      error "trunk net [$net getName] has no guides"
    }
    odb::dbWire_destroy [$net getWire]
    dict set repaired [$net getName] 1
  }
  set obstructions [block_free_tracks $pending]
  set rerouted $pending
  set seconds [route_patch rerouted {} {} {} trunk_repair_$round 0 $trunk_repair_retries]
  incr route_seconds $seconds
  remove_obstructions $obstructions
  set pending [stray_nets $trunks]
  puts "TRUNK REPAIR round $round: [llength $rerouted] nets routed in $seconds s, [trunk_strays $trunks] pieces on [llength $pending] nets left"
}
set strays_after [trunk_strays $trunks]

puts "TRUNK REPAIR [dict size $repaired] nets routed again in $round rounds, $route_seconds s: pieces below [lindex $clock_trunk_layers 0] beyond pin access $strays_before before, $strays_after after"
puts "TRUNK REPAIR stage [expr {[clock seconds] - $started}] s"
if {$strays_after > $strays_before} {
  write_db $build_dir/6_2_trunks_failed.odb
  error "the trunks have $strays_after wire pieces outside their layers after the stage, $strays_before before"
}
write_db $build_dir/6_2_trunks.odb
