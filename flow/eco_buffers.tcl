source flow/load.tcl
source flow/clock_nets.tcl
source flow/held_routes.tcl
read_checkpoint $build_dir/6_2_eco.odb
read_flow_constraints 1 0
set_flow_dont_use
set_thread_count $eco_threads
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTED PARASITICS
# The patch starts from the threshold patch's database, whose wires are the
# routed ones, with the parasitics of both corners from the SPEF
# that flow/extract_check.tcl wrote in a session of its own: extraction in this
# session would drop the router's patches from the database written below.
# Nets that the edits change keep what is left of their parasitics, so the
# patched database is judged again by flow/extract_check.tcl.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_2_leaf.spef
}
report_stage eco_before

proc flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem tag]} {
    return [list $stem $tag]
  }
  return {}
}

# STATE BEFORE THE EDITS
# The fresh rule check of the input, against which route_patch holds the
# patch (see patch_faults in flow/held_routes.tcl).
set input_check $build_dir/reports/eco_input_check_drc.rpt
file delete $input_check
drt::check_drc -output_file $input_check
if {![file exists $input_check]} {
  error "the rule check of the input wrote no report"
}
set input_markers [read_markers $input_check]
set baseline [marker_counts $input_markers]
puts "ECO input: [llength $input_markers] markers of the fresh rule check"

# A cell keeps its wires while its place, orientation and master stem stay
# the same; a net keeps its wire while its pins and their cells do.
proc cell_footprint {inst} {
  set master [[$inst getMaster] getName]
  set stem [lindex [flavour $master] 0]
  if {$stem eq ""} {
    set stem $master
  }
  return [list {*}[$inst getLocation] [$inst getOrient] $stem]
}

set footprints {}
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [cell_footprint $inst]
}
set terms_before {}
foreach net [$block getNets] {
  dict set terms_before [$net getName] [net_terms $net]
}

# The clock nets are left to the tree: no edit touches them, and the trunks
# keep their wires through routing.
set clock_nets {}
foreach name [dict keys [clock_network]] {
  set clock_net [get_nets -quiet $name]
  if {![llength $clock_net]} {
    error "clock net $name not found by the timer"
  }
  lappend clock_nets {*}$clock_net
}
set_dont_touch $clock_nets
# The router rewrites the wire records of trunks it does not hold, so the
# trunks are judged by their pieces outside M5/M6, which may not rise.
set trunks [trunk_nets]
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set strays_before [trunk_strays $trunks]

# BUFFERS
# Electrical limits, then setup and hold with buffers and sizing, on the
# routed wires. Fill comes after this stage, so there is no filler to remove
# unless the stage runs on a filled database.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct -max_utilization $eco_max_utilization
repair_timing -setup -setup_margin $eco_buffer_setup_margin_ps -max_utilization $eco_max_utilization \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $eco_buffer_hold_margin_ps -max_utilization $eco_max_utilization

# DELAY CELLS
# Endpoints that the hold repair leaves get a delay cell in front of the
# pin, where their setup slack at the slow corner can pay for it. Each pass
# adds one cell to each endpoint still short of the margin.
proc hold_endpoints {margin} {
  global build_dir
  set file $build_dir/reports/eco_hold_endpoints.txt
  report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin -format end -digits 1 > $file
  set channel [open $file r]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line -> name]} {
      lappend pins $name
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set delay_cells 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set inserted 0
  set endpoints [hold_endpoints $eco_buffer_hold_margin_ps]
  foreach name $endpoints {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "hold endpoint $name not found"
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $eco_delay_setup_guard_ps} continue
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
      -buffer_name eco_delay_$delay_cells -net_name eco_delay_net_$delay_cells
    incr delay_cells
    incr inserted
  }
  puts "ECO delay pass $pass: [llength $endpoints] endpoints, $inserted delay cells"
  if {!$inserted} break
}
report_stage eco_edits

unset_dont_touch $clock_nets

# PLACEMENT
# Only new and changed cells move: every other cell is locked for the
# legalization and placed again after it.
puts "PADDING [apply_padding] masters"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $footprints $name] && [dict get $footprints $name] eq [cell_footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net whose pins changed or whose cells moved or changed size loses
# its wire; global routing then gives it new guides.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $footprints [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set changed [expr {![dict exists $footprints $inst_name] || [dict get $footprints $inst_name] ne [cell_footprint $inst]}]
  }
  if {!$changed} continue
  if {[dict exists $trunk_names $name]} {
    error "the edits changed the clock trunk net $name"
  }
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $added] cells added, [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# EARLIER ATTEMPTS
# After a pass that stopped on a pin without access (DRT-1231), a second
# pass in the same session started with about a hundred violations that no
# iteration removed, where a new session with that net's wire destroyed up
# front routed clean. So such a stop, or rule faults left after the passes
# of a session, ends the attempt: it appends those nets to
# reports/eco_plan.txt, and the next attempt (Makefile) makes the same edits
# from the same database and routes those nets again as well. The routing
# is deterministic, so a net whose own wire breaks a rule routes the same
# way in a new session; a second pass in the session routes it again beside
# wires that have settled.
set plan_file $build_dir/reports/eco_plan.txt
set extra {}
set attempt 1
if {[file exists $plan_file]} {
  set channel [open $plan_file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^route (\S+)$} $line -> name]} {
      dict set extra $name 1
    } elseif {[regexp {^attempt (\d+) failed} $line -> number]} {
      set attempt [expr {$number + 1}]
    } elseif {[string trim $line] ne ""} {
      error "unreadable line in reports/eco_plan.txt: $line"
    }
  }
  close $channel
}
if {$attempt > $eco_route_attempts} {
  error "the buffer patch has used its $eco_route_attempts attempts"
}
dict for {name -} $extra {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reports/eco_plan.txt names a net that does not exist: $name"
  }
  if {[dict exists $trunk_names $name]} {
    error "reports/eco_plan.txt names the clock trunk net $name"
  }
  if {$net in $rerouted} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
puts "ECO attempt $attempt: [dict size $extra] nets of earlier faults routed again"

# TRUNKS HELD AND DETAILED ROUTE
# See route_patch in flow/held_routes.tcl: no trunk is held (eco_trunk_reach_um
# is 0).
if {[catch {route_patch rerouted $added $trunks {} eco $eco_trunk_reach_um $eco_route_retries 0 $baseline} route_seconds]} {
  if {![info exists ::route_patch_failure]} {
    error $route_seconds
  }
  lassign $::route_patch_failure kind report names boxes
  set plan {}
  if {$kind ne "violations"} {
    foreach name $names {
      if {![dict exists $extra $name] && ![dict exists $trunk_names $name]} {
        lappend plan "route $name"
      }
    }
  }
  if {![llength $plan]} {
    error "buffer patch attempt $attempt: $route_seconds"
  }
  set channel [open $plan_file a]
  foreach line $plan {
    puts $channel $line
  }
  puts $channel "attempt $attempt failed ($kind): [llength $names] nets"
  close $channel
  puts "ECO attempt $attempt: $route_seconds"
  error "ECO RETRY: [llength $plan] nets for attempt [expr {$attempt + 1}] written to reports/eco_plan.txt"
}
set strays_after [trunk_strays $trunks]
if {$strays_after > $strays_before} {
  write_db $build_dir/6_2_eco_failed.odb
  error "the trunks have $strays_after wire pieces outside their layers after the patch, $strays_before before"
}
puts "ECO $delay_cells delay cells, [llength $rerouted] nets routed in $route_seconds s, no violation on them, trunk pieces outside their layers $strays_before before, $strays_after after"
puts "ECO stage [expr {[clock seconds] - $started}] s"
write_db $build_dir/6_2_eco_buffers.odb
