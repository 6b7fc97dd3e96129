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
  read_spef -corner $corner $build_dir/6_2_route.spef
}
report_stage eco_before

proc flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem tag]} {
    return [list $stem $tag]
  }
  return {}
}

# STATE BEFORE THE EDITS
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

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# Opcodes and data of a wire, to prove that it did not change
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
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
set trunks [trunk_nets]
set trunk_names {}
set trunk_signatures {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
  dict set trunk_signatures [$net getName] [wire_signature $net]
}

# BUFFERS
# Electrical limits, then setup and hold with buffers and sizing, on the
# routed wires. Fill comes after this stage, so there is no filler to remove
# unless the stage runs on a filled database.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct -max_utilization $eco_max_utilization
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization $eco_max_utilization \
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

# TRUNKS HELD
# The router moves routed nets even when their wires are FIXED, so for each
# pass the trunks near the nets to route are held as special nets (see
# flow/held_routes.tcl). Trunks further away stay ordinary nets, because a
# held trunk shows rule violations against its neighbours that the router
# would then chase over the whole die. The check after routing proves that
# no trunk changed.
proc trunks_near {trunks nets reach} {
  set tiles {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      for {set column [expr {([$box xMin] - $reach) / $reach}]} {$column <= ([$box xMax] + $reach) / $reach} {incr column} {
        for {set row [expr {([$box yMin] - $reach) / $reach}]} {$row <= ([$box yMax] + $reach) / $reach} {incr row} {
          dict set tiles $column,$row 1
        }
      }
    }
  }
  set near {}
  foreach trunk $trunks {
    foreach shape [wire_shapes [$trunk getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape - - x1 y1 x2 y2
      }
      set hit 0
      for {set column [expr {$x1 / $reach}]} {$column <= $x2 / $reach && !$hit} {incr column} {
        for {set row [expr {$y1 / $reach}]} {$row <= $y2 / $reach} {incr row} {
          if {[dict exists $tiles $column,$row]} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        lappend near $trunk
        break
      }
    }
  }
  return $near
}

# DETAILED ROUTE
# A pass can stop on a pin without an access point (DRT-1231) on a net that
# the edits did not touch, and the router's own count can miss a violation
# that the design rule check finds afterwards. The nets of either lose their
# wires and route again in the next pass.
proc access_fault_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Violations of the check that involve a net routed again or a new cell,
# as lists of their nets
proc rule_faults {file routed added} {
  set block [ord::get_db_block]
  set channel [open $file r]
  set faults {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set nets {}
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
        if {[dict exists $routed $name]} {
          set ours 1
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name] && [dict exists $added $name]} {
        set ours 1
      }
    }
    if {$ours} {
      lappend faults $nets
    }
  }
  close $channel
  return $faults
}

set routed {}
foreach net $rerouted {
  dict set routed [$net getName] 1
}
set route_started [clock seconds]
for {set attempt 0} {1} {incr attempt} {
  set held [trunks_near $trunks $rerouted [expr {round($eco_trunk_reach_um * [$block getDbUnitsPerMicron])}]]
  hold_nets $held {} 1
  puts "TRUNKS HELD [llength $held] of [llength $trunks] nets"
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  release_nets
  set again {}
  if {$failed} {
    set again [access_fault_nets "$output\n$message"]
    if {![llength $again]} {
      error "detailed routing failed: $message"
    }
    set cause "pins without access"
  } else {
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
      write_db $build_dir/6_2_eco_buffers_failed.odb
      error "$violations routing violations after the patch, see reports/eco_drc.rpt"
    }
    drt::check_drc -output_file $build_dir/reports/eco_check_drc.rpt
    set faults [rule_faults $build_dir/reports/eco_check_drc.rpt $routed $added]
    if {![llength $faults]} break
    foreach nets $faults {
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $trunk_names $name] && $net ni $again} {
          lappend again $net
        }
      }
    }
    set cause "[llength $faults] rule violations"
  }
  if {$attempt >= $eco_route_retries} {
    write_db $build_dir/6_2_eco_buffers_failed.odb
    error "detailed routing left $cause after [expr {$attempt + 1}] passes, see reports/eco_check_drc.rpt"
  }
  foreach net $again {
    if {[dict exists $trunk_names [$net getName]]} {
      error "detailed routing stopped on the clock trunk net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $routed [$net getName]]} {
      dict set routed [$net getName] 1
      lappend rerouted $net
    }
  }
  puts "ECO route pass $attempt left $cause, [llength $again] nets routed again"
}
set route_seconds [expr {[clock seconds] - $route_started}]

# CHECKS
# The database is written only once the wires of every changed net exist
# and the trunks are the same as before.
set opens {}
foreach net $rerouted {
  if {[llength [net_terms $net]] > 1 && [$net getWire] eq "NULL"} {
    lappend opens [$net getName]
  }
}
if {[llength $opens]} {
  write_db $build_dir/6_2_eco_buffers_failed.odb
  error "[llength $opens] nets without a wire after the patch: [lrange $opens 0 19]"
}
foreach net $trunks {
  if {[wire_signature $net] ne [dict get $trunk_signatures [$net getName]]} {
    write_db $build_dir/6_2_eco_buffers_failed.odb
    error "the clock trunk net [$net getName] changed in the patch"
  }
}
if {[check_antennas -report_file $build_dir/reports/antenna_eco.txt]} {
  error "antenna violations after the patch"
}
puts "ECO $delay_cells delay cells, [llength $rerouted] nets routed in $route_seconds s, no violation on them, trunks unchanged"
puts "ECO stage [expr {[clock seconds] - $started}] s"
write_db $build_dir/6_2_eco_buffers.odb
