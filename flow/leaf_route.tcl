source flow/load.tcl
source flow/clock_nets.tcl
source flow/held_routes.tcl
read_checkpoint $build_dir/6_2_route.odb
read_flow_constraints 1 0
set_thread_count $route_threads
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# LEAF CLOCK NETS ROUTED AGAIN
# In the crowded PACK distance tables both routers take leaf clock nets
# round the area: a leaf whose pins span 20 to 30 um got 100 to 150 um of
# M2 and M3 wire, whose resistance, not the driver, broke the clock pin slew
# limit. Each leaf (a clock net to register clock pins only) whose routed
# wire is longer than leaf_detour_ratio times the half perimeter of its pins
# and longer than leaf_detour_min_um loses its wire, and its guides become
# one box over its pins on each layer of leaf_guide_layers, widened by
# leaf_guide_margin_um. The router then routes it inside that box, where M4
# and M5 are open, instead of round the area.
proc wire_length {wire} {
  set total 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] ne "box"} continue
    lassign $shape - - x1 y1 x2 y2
    incr total [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
  }
  return $total
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# TRUNKS
# The router may touch trunks that are not held (the root net was moved in
# a trial). A changed trunk is allowed as long as the trunks together have
# no more wire pieces outside their layers, beyond the pin access reach,
# than before the stage.
set trunks [trunk_nets]
set trunk_signatures {}
foreach net $trunks {
  dict set trunk_signatures [$net getName] [wire_signature $net]
}
set strays_before [trunk_strays $trunks]

set leaves 0
set detoured {}
dict for {name net} [clock_network] {
  if {$net in $trunks} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "leaf clock net $name has no wire"
  }
  incr leaves
  lassign [pin_box $net] x1 y1 x2 y2
  set span [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]
  set length [expr {double([wire_length $wire]) / $dbu}]
  if {$length > $leaf_detour_ratio * $span && $length > $leaf_detour_min_um} {
    dict set detoured $name [list $net $length $span]
  }
}
puts "LEAF [dict size $detoured] of $leaves leaf clock nets detoured"

set margin [expr {round($leaf_guide_margin_um * $dbu)}]
set rerouted {}
set saved_guides {}
dict for {name item} $detoured {
  lassign $item net
  lassign [pin_box $net] x1 y1 x2 y2
  odb::dbWire_destroy [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  dict set saved_guides $name $guides
  $net clearGuides
  foreach layer_name $leaf_guide_layers {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]] 0
  }
  lappend rerouted $net
}

# CHECK AREA
# The box over the leaves routed again, widened by 5 um, is checked afresh
# after the stage by flow/leaf_check.tcl, on this stage's input and output.
set channel [open $build_dir/reports/leaf_box.txt w]
if {[llength $rerouted]} {
  set boxes {}
  foreach net $rerouted {
    lappend boxes [pin_box $net]
  }
  set reach [expr {$margin + 5 * $dbu}]
  puts $channel [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $reach}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $reach}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $reach}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $reach}]]
} else {
  puts $channel none
}
close $channel

# DETAILED ROUTE
# With the flow's layer range; see route_patch in flow/held_routes.tcl.
# Where the boxes of several leaves overlap in a full area, the router can
# leave shorts that no further iteration removes. Those leaves get their
# global route guides back and, with the other nets of the violations, are
# routed again in a second patch, so they keep a detour rather than a fault.
set route_seconds 0
set fallback {}
if {[llength $rerouted]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
  if {[catch {route_patch rerouted {} $trunks {} leaf $leaf_trunk_reach_um $leaf_route_retries \
                 $leaf_route_end_iter} route_seconds]} {
    if {![string match "*routing violations after the patch*" $route_seconds]} {
      error $route_seconds
    }
    puts "LEAF box pass: $route_seconds"
    set leaf_names {}
    foreach net $rerouted {
      dict set leaf_names [$net getName] 1
    }
    set again {}
    foreach nets [rule_faults $build_dir/reports/leaf_drc.rpt $leaf_names {}] {
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || $net in $trunks || $net in $again} continue
        lappend again $net
      }
    }
    foreach net $again {
      set name [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $saved_guides $name]} {
        $net clearGuides
        foreach guide [dict get $saved_guides $name] {
          lassign $guide layer via_layer x1 y1 x2 y2 congested
          odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        }
        lappend fallback $name
      }
    }
    puts "LEAF fallback: [llength $fallback] leaves back on their global route guides, [expr {[llength $again] - [llength $fallback]}] other nets routed again"
    set rerouted $again
    set route_seconds [route_patch rerouted {} $trunks {} leaf_fallback $leaf_trunk_reach_um $leaf_route_retries]
  }
}
set changed {}
foreach net $trunks {
  if {[wire_signature $net] ne [dict get $trunk_signatures [$net getName]]} {
    lappend changed [$net getName]
  }
}
set strays_after [trunk_strays $trunks]
puts "LEAF trunks: [llength $changed] changed by the router ([lrange $changed 0 9]), pieces outside [join $clock_trunk_layers /] $strays_before before, $strays_after after"
if {$strays_after > $strays_before} {
  write_db $build_dir/6_2_leaf_failed.odb
  error "the trunks have $strays_after wire pieces outside their layers after the stage, $strays_before before"
}

# RESULT
# Wire before and after for each leaf routed again; a leaf still over the
# detour limit is listed, and the clock pin slew is judged at sign-off.
set channel [open $build_dir/reports/leaf_route.txt w]
puts $channel [format "%-90s %9s %9s %9s" net pins_um before_um after_um]
set before 0.0
set after 0.0
set still 0
dict for {name item} $detoured {
  lassign $item net length span
  set now [expr {double([wire_length [$net getWire]]) / $dbu}]
  set before [expr {$before + $length}]
  set after [expr {$after + $now}]
  if {$now > $leaf_detour_ratio * $span && $now > $leaf_detour_min_um} {
    incr still
  }
  puts $channel [format "%-90s %9.1f %9.1f %9.1f" $name $span $length $now]
}
close $channel
puts [format "LEAF %d nets routed again in %d s (%d on their global route guides): wire %.1f um before, %.1f um after; %d still over the detour limit" \
  [dict size $detoured] $route_seconds [llength $fallback] $before $after $still]
puts "LEAF stage [expr {[clock seconds] - $started}] s"
write_db $build_dir/6_2_leaf.odb
