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
# wire is longer than leaf_detour_ratio times the rectilinear spanning tree
# of its pins and longer than leaf_detour_min_um loses its wire, and its
# guides become one box over its pins on each layer of leaf_guide_layers,
# widened by leaf_guide_margin_um. The router then routes it inside that
# box, where M4 and M5 are open, instead of round the area. The spanning
# tree, not the half perimeter, is the measure: a leaf of 18 pins in a
# column needs about twice its half perimeter without any detour.
proc wire_length {wire} {
  set total 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] ne "box"} continue
    lassign $shape - - x1 y1 x2 y2
    incr total [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
  }
  return $total
}

proc pin_centres {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Rectilinear minimum spanning tree over the pin centres (Prim), in database
# units
proc pin_tree_length {net} {
  set points [pin_centres $net]
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set inside [lrepeat $count 0]
  lset inside 0 1
  set distance {}
  lassign [lindex $points 0] x0 y0
  foreach point $points {
    lassign $point x y
    lappend distance [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set total 0
  for {set added 1} {$added < $count} {incr added} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      if {$best < 0 || [lindex $distance $i] < [lindex $distance $best]} {
        set best $i
      }
    }
    incr total [lindex $distance $best]
    lset inside $best 1
    lassign [lindex $points $best] xb yb
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $xb) + abs($y - $yb)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
    }
  }
  return $total
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach point [pin_centres $net] {
    lassign $point x y
    lappend xs $x
    lappend ys $y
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

# EARLIER ATTEMPTS
# The stage runs in a new session for each attempt (Makefile), from the
# routed database. A failed attempt appends to reports/leaf_plan.txt the
# leaves to leave as routed ("exclude") and the nets that stopped the router
# on a pin without access, which lose their wires up front ("route").
set plan_file $build_dir/reports/leaf_plan.txt
set excluded {}
set extra {}
set attempt 1
if {[file exists $plan_file]} {
  set channel [open $plan_file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^exclude (\S+)$} $line -> name]} {
      dict set excluded $name 1
    } elseif {[regexp {^route (\S+)$} $line -> name]} {
      dict set extra $name 1
    } elseif {[regexp {^attempt (\d+) failed} $line -> number]} {
      set attempt [expr {$number + 1}]
    } elseif {[string trim $line] ne ""} {
      error "unreadable line in reports/leaf_plan.txt: $line"
    }
  }
  close $channel
}
if {$attempt > $leaf_route_attempts} {
  error "the leaf route stage has used its $leaf_route_attempts attempts"
}
puts "LEAF attempt $attempt: [dict size $excluded] leaves left as routed, [dict size $extra] nets without pin access routed again"

set leaves 0
set detoured {}
set kept {}
dict for {name net} [clock_network] {
  if {$net in $trunks} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "leaf clock net $name has no wire"
  }
  incr leaves
  set tree [expr {double([pin_tree_length $net]) / $dbu}]
  set length [expr {double([wire_length $wire]) / $dbu}]
  if {$length > $leaf_detour_ratio * $tree && $length > $leaf_detour_min_um} {
    if {[dict exists $excluded $name]} {
      dict set kept $name [list $net $length $tree]
    } else {
      dict set detoured $name [list $net $length $tree]
    }
  }
}
puts "LEAF [expr {[dict size $detoured] + [dict size $kept]}] of $leaves leaf clock nets detoured, [dict size $kept] of them left as routed"

# The fresh rule check of the input, against which route_patch holds the
# patch (see patch_faults in flow/held_routes.tcl), taken before any wire is
# destroyed.
set baseline {}
if {[dict size $detoured]} {
  set input_check $build_dir/reports/leaf_input_check_drc.rpt
  file delete $input_check
  drt::check_drc -output_file $input_check
  if {![file exists $input_check]} {
    error "the rule check of the input wrote no report"
  }
  set baseline [marker_counts [read_markers $input_check]]
}

set margin [expr {round($leaf_guide_margin_um * $dbu)}]
set rerouted {}
dict for {name item} $detoured {
  lassign $item net
  lassign [pin_box $net] x1 y1 x2 y2
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  foreach layer_name $leaf_guide_layers {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]] 0
  }
  lappend rerouted $net
}
if {[llength $rerouted]} {
  dict for {name -} $extra {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reports/leaf_plan.txt names a net that does not exist: $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
  }
}

# CHECK AREA
# The box over the nets routed again, widened by 5 um, is checked afresh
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
# With the flow's layer range; see route_patch in flow/held_routes.tcl. A
# pass that stopped on a pin without access ends the session: a second pass
# in the same session started with violations that no iteration removed.
# So does a pass with router violations, or rule faults left after the
# second pass. A failed attempt records its cause in the plan and stops;
# the next attempt starts again from the routed database. A leaf
# named in a violation, or whose box holds a violation that names no leaf,
# is left as it was routed (its detour is listed below and its clock pin
# slew is judged at sign-off); a net without pin access loses its wire up
# front.
set route_seconds 0
if {[llength $rerouted]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
  if {[catch {route_patch rerouted {} $trunks {} leaf $leaf_trunk_reach_um $leaf_route_retries $leaf_route_end_iter $baseline} \
         route_seconds]} {
    if {![info exists ::route_patch_failure]} {
      error $route_seconds
    }
    lassign $::route_patch_failure kind report names boxes
    set plan {}
    foreach name $names {
      if {[dict exists $detoured $name]} {
        lappend plan "exclude $name"
      } elseif {$kind eq "access" && ![dict exists $extra $name]} {
        lappend plan "route $name"
      }
    }
    if {$kind ne "access" && ![llength $plan]} {
      foreach marker $boxes {
        lassign $marker mx1 my1 mx2 my2
        dict for {name item} $detoured {
          lassign [pin_box [lindex $item 0]] x1 y1 x2 y2
          if {$mx2 >= $x1 - $margin && $mx1 <= $x2 + $margin && $my2 >= $y1 - $margin && $my1 <= $y2 + $margin
              && "exclude $name" ni $plan} {
            lappend plan "exclude $name"
          }
        }
      }
    }
    if {![llength $plan]} {
      error "leaf route attempt $attempt: $route_seconds; no leaf or net to change for a next attempt"
    }
    set channel [open $plan_file a]
    foreach line $plan {
      puts $channel $line
    }
    puts $channel "attempt $attempt failed ($kind): [llength $names] nets"
    close $channel
    puts "LEAF attempt $attempt: $route_seconds"
    error "LEAF RETRY: [llength $plan] changes for attempt [expr {$attempt + 1}] written to reports/leaf_plan.txt"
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
# Wire before and after for each leaf routed again, and for each leaf left as
# routed; a leaf still over the detour limit is listed, and the clock pin
# slew is judged at sign-off.
set channel [open $build_dir/reports/leaf_route.txt w]
puts $channel [format "%-90s %9s %9s %9s  %s" net tree_um before_um after_um state]
set before 0.0
set after 0.0
set still 0
foreach {state items} [list "routed again" $detoured "left as routed" $kept] {
  dict for {name item} $items {
    lassign $item net length tree
    set now [expr {double([wire_length [$net getWire]]) / $dbu}]
    set before [expr {$before + $length}]
    set after [expr {$after + $now}]
    if {$now > $leaf_detour_ratio * $tree && $now > $leaf_detour_min_um} {
      incr still
    }
    puts $channel [format "%-90s %9.1f %9.1f %9.1f  %s" $name $tree $length $now $state]
  }
}
close $channel
puts [format "LEAF %d nets routed again in %d s, %d left as routed (attempt %d): wire %.1f um before, %.1f um after; %d still over the detour limit" \
  [dict size $detoured] $route_seconds [dict size $kept] $attempt $before $after $still]
puts "LEAF stage [expr {[clock seconds] - $started}] s"
write_db $build_dir/6_2_leaf.odb
