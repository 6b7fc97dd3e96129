source flow/settings.tcl
set_thread_count $thread_count

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # A few FF views differ from SS in their arcs, and the macro views are read
  # once for each corner.
  suppress_message STA 1111
  suppress_message STA 1140
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_checkpoint {file} {
  read_kit
  read_db $file
}

# Wire parasitics of the platform, and M8/M9 values from the extraction rules
proc set_parasitics {} {
  global platform_dir m8_resistance m9_resistance
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1.0e-10
}

# The functional SDC with the scan enable released, so that shift paths are
# timed and repaired together with the functional ones.
proc read_constraints {} {
  global flow_free_ports
  read_sdc constraints/herse_henc_func.sdc
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  set_parasitics
}

# GRID STACKS SET ASIDE
# The grid's via stacks and their M3 to M7 pieces take few tracks, but the
# global router counts each one against a whole gcell edge; with them in
# place it detoured leaf clock nets by 160 um. They leave for global routing
# (in placement's congestion estimate too) and come back, unchanged, before
# a database is written.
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

proc set_grid_stacks_aside {} {
  set stacks {}
  foreach shape [grid_stack_shapes] {
    lappend stacks [lrange $shape 1 end]
    odb::dbSBox_destroy [lindex $shape 0]
  }
  puts "GRID stacks set aside: [llength $stacks] shapes"
  return $stacks
}

proc restore_grid_stacks {stacks} {
  foreach shape $stacks {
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
  if {[lsort $restored] ne [lsort $stacks]} {
    error "grid stacks: [llength $stacks] set aside, [llength $restored] restored, not the same shapes"
  }
  puts "GRID stacks restored: [llength $restored] shapes"
}

# LAYERS
# Signals on M2 to M7 and the supply on M8 and M9. The clock layer range
# binds only clock nets that drive more than register clock pins, that is
# the trunk nets of the tree stage.
proc set_global_routing_layers {} {
  global min_routing_layer max_routing_layer clock_trunk_layers routing_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock [join $clock_trunk_layers -]
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

proc set_flow_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Clock gates and every cell with five or more signal pins, from the kit's LEF
proc padded_masters {} {
  global padding_min_signal_pins
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set name [$master getName]
      if {$signal_pins >= $padding_min_signal_pins || [string match ICG* $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

proc apply_padding {} {
  global padding_sites
  set names [padded_masters]
  set_placement_padding -masters $names -left $padding_sites -right $padding_sites
  return [llength $names]
}

# Standard cells by Vt flavour, from the master names
proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
    }
  }
  return $counts
}

proc report_stage {stage} {
  global build_dir slvt_share_max
  set counts [vt_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts SL]) / $cells}]
  set cell_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set lines [list \
    [format "worst setup slack (ss) %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "total negative slack (ss) %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "worst hold slack (ff) %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "standard cells %d, area %.1f um2" $cells [expr {$cell_area / double($micron * $micron)}]] \
    [format "Vt cells L %d R %d SL %d, SLVT share %.3f" [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]]
  set channel [open $build_dir/reports/$stage.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $build_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 > $build_dir/reports/${stage}_hold.txt
  if {$share > $slvt_share_max} {
    error "SLVT share [format %.3f $share] exceeds $slvt_share_max"
  }
}
