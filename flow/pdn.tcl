source flow/load.tcl
read_checkpoint $build_dir/3_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# Follow-pins on M1 and M2, straps on M8 (horizontal) and M9 (vertical) only.
# Pitches are multiples of the 256 nm reserved-track period. Straps stay off
# M6 and M7, so pdngen builds no via below M8 here; the stacks down to the
# rails and the macro pins are drawn further on, between reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch_m9 \
  -spacing [expr {$strap_pitch_m9 / 2 - $strap_width}] -offset $strap_offset_m9
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch_m8 \
  -spacing [expr {$strap_pitch_m8 / 2 - $strap_width}] -offset $strap_offset_m8
add_pdn_connect -grid core -layers {M1 M2}
# V8 arrays at a wider cut pitch: the default pitch fails the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $via_cut_pitch_m8_m9 $via_cut_pitch_m8_m9]
pdngen

# TRACK GRIDS
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridPatternY 0]
  }
  return [$grid getGridPatternX 0]
}

proc is_reserved {index} {
  global reserved_every reserved_phase
  return [expr {($index - $reserved_phase) % $reserved_every == 0}]
}

# Nearest M6 track to a coordinate that is not reserved and lies inside the
# core, where the straps end.
proc free_m6_track {y} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [track_pattern M6] origin count step
  set index [expr {int(round(double($y - $origin) / $step))}]
  set best {}
  for {set candidate [expr {$index - 4}]} {$candidate <= $index + 4} {incr candidate} {
    if {[is_reserved $candidate]} continue
    set position [expr {$origin + $candidate * $step}]
    if {$position < [$core yMin] + 40 || $position > [$core yMax] - 40} continue
    if {$best eq {} || abs($position - $y) < abs($best - $y)} {
      set best $position
    }
  }
  if {$best eq {}} {
    error "no free M6 track near $y"
  }
  return $best
}

proc nearest_track {layer_name x} {
  lassign [track_pattern $layer_name] origin count step
  return [expr {$origin + int(round(double($x - $origin) / $step)) * $step}]
}

# Via columns: M7 tracks halfway between reserved tracks, a given number of
# periods apart, kept inside the span.
proc via_columns {low high periods} {
  global reserved_every reserved_phase micron
  lassign [track_pattern M7] origin count step
  set period [expr {$reserved_every * $step}]
  set margin [expr {int(0.1 * $micron)}]
  set columns {}
  set first [expr {$origin + ($reserved_phase + $reserved_every / 2) * $step}]
  set start [expr {$first + int(ceil(double($low + $margin - $first) / $period)) * $period}]
  for {set x $start} {$x <= $high - $margin} {incr x [expr {$periods * $period}]} {
    lappend columns $x
  }
  return $columns
}

# STACKED VIAS
# A stack joins a rail or macro pin at height y to a strap above. Its M5
# piece moves it from the rail to the nearest free M6 track, so that its M6
# and M7 shapes never touch a reserved track. Landing sizes are the kit's
# default vias (nm): VIA45 and VIA34 on M4, VIA45 and VIA56 on M5, VIA67 on M6.
set via_by_bottom {}
foreach via [$tech getVias] {
  dict set via_by_bottom [[$via getBottomLayer] getName] $via
}

proc layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

proc via {wire lower x y} {
  global via_by_bottom
  odb::dbSBox_create $wire [dict get $via_by_bottom $lower] $x $y STRIPE
}

proc stack {wire x y bottom top} {
  set x7 $x
  set x5 [nearest_track M5 $x7]
  set x3 [nearest_track M3 $x5]
  set yc [free_m6_track $y]
  set order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set first [lsearch $order $bottom]
  set last [lsearch $order $top]
  for {set level $first} {$level < $last} {incr level} {
    set lower [lindex $order $level]
    switch $lower {
      M2 - M3 { via $wire $lower $x3 $y }
      M4 { via $wire $lower $x5 $y }
      M5 { via $wire $lower $x5 $yc }
      default { via $wire $lower $x7 $yc }
    }
  }
  if {$first < 3} {
    odb::dbSBox_create $wire [layer M4] [expr {min($x3, $x5) - 23}] [expr {$y - 12}] [expr {max($x3, $x5) + 23}] [expr {$y + 12}] STRIPE
  }
  odb::dbSBox_create $wire [layer M5] [expr {$x5 - 12}] [expr {min($y, $yc) - 27}] [expr {$x5 + 12}] [expr {max($y, $yc) + 27}] STRIPE
  odb::dbSBox_create $wire [layer M6] [expr {min($x5, $x7) - 27}] [expr {$yc - 16}] [expr {max($x5, $x7) + 27}] [expr {$yc + 16}] STRIPE
  return $yc
}

# Shapes of one net on one layer, as {xMin yMin xMax yMax}
proc net_shapes {net layer_name} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The M8 strap over a height, with a margin, or an empty list
proc strap_at {y boxes margin} {
  foreach box $boxes {
    lassign $box - low - high
    if {$y > $low - $margin && $y < $high + $margin} {
      return $box
    }
  }
  return {}
}

# M8 landing of a stack that passes M8 on its way to M9: the vias alone
# leave less than the layer's minimum area.
proc m8_pad {wire x y} {
  global m8_pad_half_length m8_pad_half_width
  odb::dbSBox_create $wire [layer M8] [expr {$x - $m8_pad_half_length}] [expr {$y - $m8_pad_half_width}] \
    [expr {$x + $m8_pad_half_length}] [expr {$y + $m8_pad_half_width}] STRIPE
}

# The nearest stack top of a column beyond an edge, on the given side, within
# a reach; or an empty list
proc nearest_top {column_tops x edge side reach} {
  if {![dict exists $column_tops $x]} {
    return {}
  }
  set best {}
  foreach top [dict get $column_tops $x] {
    set beyond [expr {($top - $edge) * $side}]
    if {$beyond < 0 || $beyond > $reach} continue
    if {$best eq {} || $beyond < ($best - $edge) * $side} {
      set best $top
    }
  }
  return $best
}

set nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set m8_margin [expr {int(0.2 * $micron)}]
set m8_inset 40
set m7_half 16
set m7_reach [expr {int($m7_detour_reach * $micron)}]
set m8_pad_half_length [expr {int($m8_pad_length * $micron / 2)}]
set m8_pad_half_width [expr {int($m8_pad_width * $micron / 2)}]
set pin_keepout [expr {int($macro_pin_keepout * $micron)}]

foreach {net_name other_name} {VDD VSS VSS VDD} {
  set net [dict get $nets $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set m9_straps [net_shapes $net M9]
  set m8_own [net_shapes $net M8]
  set m8_other [net_shapes [dict get $nets $other_name] M8]
  set counts {clear 0 own 0 under 0 rise 0 macro 0}
  set detours {}
  set column_tops {}

  # Standard-cell rails. A stack clear of the M8 straps reaches M9. Under a
  # strap of its own net it ends on M8; under one of the other net its M7
  # piece runs along the free track to beyond the strap edge. All stacks of
  # one column belong to one net (the column lies under that net's M9
  # strap), so the piece ends on the nearest clear stack of the column
  # there; only where none is near does it rise on its own. Placed first,
  # the clear stacks are known before the pieces are drawn.
  set rail_stacks {}
  foreach rail [net_shapes $net M2] {
    lassign $rail rail_left rail_bottom rail_right rail_top
    set y [expr {($rail_bottom + $rail_top) / 2}]
    set yc [free_m6_track $y]
    set own [strap_at $yc $m8_own -$m8_inset]
    set other [strap_at $yc $m8_other $m8_margin]
    foreach strap $m9_straps {
      lassign $strap strap_left - strap_right -
      foreach x [via_columns $strap_left $strap_right $rail_via_periods] {
        if {$x < $rail_left + 100 || $x > $rail_right - 100} continue
        if {[llength $own]} {
          lappend rail_stacks own $x $y $yc {}
        } elseif {[llength $other]} {
          lappend rail_stacks under $x $y $yc $other
        } else {
          lappend rail_stacks clear $x $y $yc {}
          dict lappend column_tops $x $yc
        }
      }
    }
  }
  foreach {kind x y yc other} $rail_stacks {
    switch $kind {
      own {
        stack $wire $x $y M2 M8
      }
      clear {
        stack $wire $x $y M2 M9
        m8_pad $wire $x $yc
      }
      under {
        stack $wire $x $y M2 M7
        lassign $other - low - high
        if {$yc - $low < $high - $yc} {
          set edge [expr {$low - $m8_margin}]
          set side -1
        } else {
          set edge [expr {$high + $m8_margin}]
          set side 1
        }
        set exit [nearest_top $column_tops $x $edge $side $m7_reach]
        if {$exit eq {}} {
          set exit [free_m6_track $edge]
          if {![dict exists $detours $x,$exit]} {
            via $wire M7 $x $exit
            via $wire M8 $x $exit
            m8_pad $wire $x $exit
            dict set detours $x,$exit 1
            dict lappend column_tops $x $exit
            dict incr counts rise
          }
        }
        odb::dbSBox_create $wire [layer M7] [expr {$x - $m7_half}] [expr {min($yc, $exit) - 27}] [expr {$x + $m7_half}] [expr {max($yc, $exit) + 27}] STRIPE
      }
    }
    dict incr counts $kind
  }

  # Macro rails on M4 up to the M8 straps of the same net above them, away
  # from the pin edge
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set usable_left [$box xMin]
      set usable_right [expr {[$box xMax] - $pin_keepout}]
    } else {
      set usable_left [expr {[$box xMin] + $pin_keepout}]
      set usable_right [$box xMax]
    }
    foreach shape [[$inst findITerm $net_name] getGeometries] {
      lassign $shape pin_layer pin_box
      if {[$pin_layer getName] ne "M4"} continue
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set yc [free_m6_track $y]
      if {![llength [strap_at $yc $m8_own -$m8_inset]]} continue
      set left [expr {max($usable_left, [$pin_box xMin])}]
      set right [expr {min($usable_right, [$pin_box xMax])}]
      foreach x [via_columns $left $right $macro_via_periods] {
        stack $wire $x $y M4 M8
        dict incr counts macro
      }
    }
  }
  puts "STACKS $net_name $counts"
}

write_db $build_dir/4_pdn.odb
