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
# A stack joins a rail or macro pin at height y to the straps above. Its M5
# piece moves it to the nearest free M6 track, so that its M6 and M7 shapes
# never touch a reserved track. Landing sizes are those of the vias (nm):
# VIA34 and VIA45 on M4, VIA45 and VIA56_FLUSH on M5, VIA67 on M6.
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

# The kit's deck wants V5 and V7 flush with one vertical edge of the M6 and
# M8 above them, which its default vias are not. These two keep that edge:
# the M6 piece ends at the V5's west edge, and the M8 pad starts at the V7's.
proc flush_via {name lower cut upper upper_box} {
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create [ord::get_db_block] $name]
  odb::dbBox_create $via [layer $lower] {*}[dict get {M5 {-12 -27 12 27} M7 {-16 -27 16 27}} $lower]
  odb::dbBox_create $via [layer $cut] {*}[dict get {V5 {-12 -16 12 16} V7 {-16 -16 16 16}} $cut]
  odb::dbBox_create $via [layer $upper] {*}$upper_box
  return $via
}

# From the rail or pin up to M7 on the free track yc. The M5 track lies west
# of the column, far enough for the M6 piece to end on the V5's edge.
proc stack {wire x y yc bottom} {
  global via56_flush
  lassign [track_pattern M5] origin - step
  set x5 [expr {$origin + int(floor(double($x - 39 - $origin) / $step)) * $step}]
  set x3 [nearest_track M3 $x5]
  if {$bottom eq "M2"} {
    via $wire M2 $x3 $y
    via $wire M3 $x3 $y
    odb::dbSBox_create $wire [layer M4] [expr {min($x3, $x5) - 23}] [expr {$y - 12}] [expr {max($x3, $x5) + 23}] [expr {$y + 12}] STRIPE
  }
  via $wire M4 $x5 $y
  odb::dbSBox_create $wire [layer M5] [expr {$x5 - 12}] [expr {min($y, $yc) - 27}] [expr {$x5 + 12}] [expr {max($y, $yc) + 27}] STRIPE
  odb::dbSBox_create $wire $via56_flush $x5 $yc STRIPE
  odb::dbSBox_create $wire [layer M6] [expr {$x5 - 12}] [expr {$yc - 16}] [expr {$x + 27}] [expr {$yc + 16}] STRIPE
  via $wire M6 $x $yc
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

# Heights where an M8 landing pad may stand: at least the clearance from
# every M8 strap of either net, under the M9 straps, as {low high}
proc pad_bands {straps low high} {
  global pad_half_width pad_clearance
  set bands {}
  foreach strap [lsort -integer -index 1 $straps] {
    lassign $strap - bottom - top
    set below [expr {$bottom - $pad_clearance - $pad_half_width}]
    if {$below >= $low} {
      lappend bands [list $low $below]
    }
    set low [expr {max($low, $top + $pad_clearance + $pad_half_width)}]
  }
  if {$high >= $low} {
    lappend bands [list $low $high]
  }
  return $bands
}

# Nearest height to y inside any of the intervals
proc nearest_in {intervals y} {
  set best {}
  foreach interval $intervals {
    lassign $interval low high
    set candidate [expr {min(max($y, $low), $high)}]
    if {$best eq {} || abs($candidate - $y) < abs($best - $y)} {
      set best $candidate
    }
  }
  return $best
}

set nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set pad_length [expr {int(round($m8_pad_length * $micron))}]
set pad_half_width [expr {int(round($m8_pad_width * $micron / 2))}]
set pad_clearance [expr {int(round($m8_pad_clearance * $micron))}]
set pad_merge [expr {int(round($m8_pad_merge * $micron))}]
set piece_reach [expr {int(round($m7_piece_max * $micron)) - 54}]
set pin_keepout [expr {int(round($macro_pin_keepout * $micron))}]
set via56_flush [flush_via VIA56_FLUSH M5 V5 M6 {-12 -16 23 16}]
set via78_pad [flush_via VIA78_PAD M7 V7 M8 [list -16 -$pad_half_width [expr {$pad_length - 16}] $pad_half_width]]
set pad_centre [expr {$pad_length / 2 - 16}]

set m8_all [concat [net_shapes [dict get $nets VDD] M8] [net_shapes [dict get $nets VSS] M8]]
set m9_low {}
set m9_high {}
foreach strap [net_shapes [dict get $nets VDD] M9] {
  lassign $strap - m9_low - m9_high
}
set bands [pad_bands $m8_all [expr {$m9_low + 60}] [expr {$m9_high - 60}]]

foreach net_name {VDD VSS} {
  set net [dict get $nets $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set m9_straps [net_shapes $net M9]
  set counts {rail 0 macro 0 pad 0 piece 0 unfed 0}
  set unfed_pins {}

  # Columns: via columns under every M9 strap of the net
  set columns {}
  foreach strap $m9_straps {
    lassign $strap left - right -
    lappend columns {*}[via_columns $left $right $rail_via_periods]
  }

  # Stacks as {x y yc bottom}. Rails get one in every column over them.
  # Macro pins get one in every column over them away from the pin edge,
  # which keeps the signal pins' access free.
  set stacks {}
  foreach rail [net_shapes $net M2] {
    lassign $rail left bottom right top
    set y [expr {($bottom + $top) / 2}]
    set yc [free_m6_track $y]
    foreach x $columns {
      if {$x < $left + 100 || $x > $right - 100} continue
      lappend stacks [list $x $y $yc M2]
      dict incr counts rail
    }
  }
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
      set left [expr {max($usable_left, [$pin_box xMin]) + 100}]
      set right [expr {min($usable_right, [$pin_box xMax]) - 100}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set yc [free_m6_track $y]
      set fed 0
      foreach x $columns {
        if {$x < $left || $x > $right} continue
        lappend stacks [list $x $y $yc M4]
        dict incr counts macro
        incr fed
      }
      if {!$fed} {
        lappend unfed_pins "[$inst getName] $net_name at y [expr {$y / double($micron)}]"
      }
    }
  }

  # Pads. Every stack rises to M9 through a pad in a band between the M8
  # straps, on its own track or at the end of an M7 piece along its column.
  # A pad nearer than the merge distance to one already drawn is shared, so
  # that pads keep their spacing.
  set pads {}
  foreach stack [lsort -integer -index 2 $stacks] {
    lassign $stack x y yc bottom
    set target [nearest_in $bands $yc]
    if {[dict exists $pads $x]} {
      foreach pad [dict get $pads $x] {
        if {abs($pad - $target) < $pad_merge && abs($pad - $yc) <= $piece_reach} {
          set target $pad
          break
        }
      }
    }
    if {abs($target - $yc) > $piece_reach} {
      dict incr counts unfed
      continue
    }
    stack $wire $x $y $yc $bottom
    if {$target != $yc} {
      set low [expr {min($yc, $target) - 27}]
      set high [expr {max($yc, $target) + 27}]
      odb::dbSBox_create $wire [layer M7] [expr {$x - 16}] $low [expr {$x + 16}] $high STRIPE
      dict incr counts piece
    }
    if {!([dict exists $pads $x] && $target in [dict get $pads $x])} {
      odb::dbSBox_create $wire $via78_pad $x $target STRIPE
      via $wire M8 [expr {$x + $pad_centre}] $target
      dict lappend pads $x $target
      dict incr counts pad
    }
  }

  puts "STACKS $net_name $counts"
  if {[dict get $counts unfed]} {
    error "[dict get $counts unfed] $net_name stacks find no pad within $m7_piece_max um"
  }
  if {[llength $unfed_pins]} {
    error "[llength $unfed_pins] macro pin shapes without a via column: [lrange $unfed_pins 0 4]"
  }
}

write_db $build_dir/4_pdn.odb
