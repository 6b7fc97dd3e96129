# TRUNK OBSTRUCTIONS
# Procedures of the trunk repair stage (flow/trunk_repair.tcl). An obstruction
# covers a free interval of a track, one wire wide. It keeps the end margin
# from every shape on its own track, and from each end of a shape on the next
# tracks, where the end-of-line, keep-out and corner rules reach across; its
# own ends are line ends too, so they move inward past any shape on the next
# tracks. Full-width obstructions with these margins were the only ones that
# the router converged on (runs/trunk_repair.rst).
proc stray_nets {trunks} {
  global clock_trunk_layers reach
  set nets {}
  foreach net $trunks {
    if {[stray_segments $net $clock_trunk_layers $reach]} {
      lappend nets $net
    }
  }
  return $nets
}

# Boxes that no obstruction may cover: macros and signal ports, widened
# (the supply ports' pins lie on M9)
proc keep_clear {layer_names margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# Tracks of a layer across its preferred direction: origin, step, count,
# and whether the tracks run horizontally
proc layer_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list {*}[$grid getGridPatternY 0] 1]
  }
  return [list {*}[$grid getGridPatternX 0] 0]
}

# The tracks of the layer whose centre lies within grow of a box across
# them, and the box's extent along them: first and last track, low and high
proc track_range {layer box grow} {
  lassign [layer_tracks $layer] origin count step horizontal
  lassign $box x1 y1 x2 y2
  if {$horizontal} {
    lassign [list $y1 $y2 $x1 $x2] across1 across2 along1 along2
  } else {
    lassign [list $x1 $x2 $y1 $y2] across1 across2 along1 along2
  }
  set first [expr {max(0, int(ceil(double($across1 - $grow - $origin) / $step)))}]
  set last [expr {min($count - 1, int(floor(double($across2 + $grow - $origin) / $step)))}]
  return [list $first $last $along1 $along2]
}

# Adds an interval along each track of the layer that a box covers, to the
# dictionary named by var (free area, no margins).
proc add_track_intervals {var layer boxes} {
  upvar 1 $var intervals
  set half [expr {[$layer getWidth] / 2}]
  set name [$layer getName]
  foreach box $boxes {
    lassign [track_range $layer $box $half] first last along1 along2
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend intervals $name,$index [list $along1 $along2]
    }
  }
}

# Adds to the dictionary named by var the intervals that an obstruction must
# leave to the shapes given, on the tracks listed in the dictionary named by
# keys_var. A track whose wire would lie closer to a shape than the spacing
# that the shape's width needs is taken along the shape and the end margin
# beyond it; the next track on either side is taken for the end margin
# round each end of the shape, where the end-of-line, keep-out and corner
# rules reach across.
proc add_taken_intervals {var layer boxes end keys_var} {
  upvar 1 $var intervals
  upvar 1 $keys_var keys
  set half [expr {[$layer getWidth] / 2}]
  set name [$layer getName]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] 0]
    lassign [track_range $layer $box [expr {$spacing + $half - 1}]] first last along1 along2
    for {set index [expr {$first - 1}]} {$index <= $last + 1} {incr index} {
      if {![dict exists $keys $name,$index]} continue
      if {$index >= $first && $index <= $last} {
        dict lappend intervals $name,$index [list [expr {$along1 - $end}] [expr {$along2 + $end}]]
      } else {
        dict lappend intervals $name,$index [list [expr {$along1 - $end}] [expr {$along1 + $end}]] \
          [list [expr {$along2 - $end}] [expr {$along2 + $end}]]
      }
    }
  }
}

# Union of intervals less the removed ones
proc interval_difference {kept removed} {
  set result {}
  set merged {}
  foreach span [lsort -integer -index 0 $kept] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set removed [lsort -integer -index 0 $removed]
  foreach span $merged {
    lassign $span low high
    set x $low
    foreach cut $removed {
      lassign $cut cut_low cut_high
      if {$cut_high <= $x} continue
      if {$cut_low >= $high} break
      if {$cut_low > $x} {
        lappend result [list $x $cut_low]
      }
      set x [expr {max($x, $cut_high)}]
    }
    if {$x < $high} {
      lappend result [list $x $high]
    }
  }
  return $result
}

# An obstruction's end is a line end of its own, whose end-of-line and
# keep-out rules reach the next tracks: each end moves inward until no shape
# on either next track lies within the margin of it.
proc clear_ends {span beside margin} {
  lassign $span low high
  set moved 1
  while {$moved && $low < $high} {
    set moved 0
    foreach item $beside {
      lassign $item item_low item_high
      if {$item_low - $margin < $low && $item_high + $margin > $low} {
        set low [expr {$item_high + $margin}]
        set moved 1
      }
      if {$item_low - $margin < $high && $item_high + $margin > $high} {
        set high [expr {$item_low - $margin}]
        set moved 1
      }
    }
  }
  return [list $low $high]
}

proc block_free_tracks {nets} {
  global trunk_repair_layers region_margin window_margin end_margin
  set min_length [expr {2 * $end_margin}]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions {}
  set clear [keep_clear $trunk_repair_layers [expr {2 * $end_margin}]]
  set windows [pin_windows $nets $window_margin]
  foreach layer_name $trunk_repair_layers {
    set layer [$tech findLayer $layer_name]
    # Region: every guide of the nets, widened
    set regions {}
    foreach net $nets {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend regions [list [expr {[$box xMin] - $region_margin}] [expr {[$box yMin] - $region_margin}] \
          [expr {[$box xMax] + $region_margin}] [expr {[$box yMax] + $region_margin}]]
      }
    }
    set free {}
    add_track_intervals free $layer $regions
    # Occupied: every wire, via and special wire shape on the layer
    set taken {}
    set boxes {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
              set via [$sbox getTechVia]
              if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
              }
              lassign [$sbox getViaXY] via_x via_y
              foreach via_box [$via getBoxes] {
                set via_layer [$via_box getTechLayer]
                if {$via_layer ne "NULL" && [$via_layer getName] eq $layer_name} {
                  lappend boxes [list [expr {[$via_box xMin] + $via_x}] [expr {[$via_box yMin] + $via_y}] \
                    [expr {[$via_box xMax] + $via_x}] [expr {[$via_box yMax] + $via_y}]]
                }
              }
            } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
          }
        }
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      foreach item [metal_boxes $wire [list $layer_name]] {
        lappend boxes [lrange $item 1 end]
      }
    }
    add_taken_intervals taken $layer $boxes $end_margin free
    add_taken_intervals taken $layer [concat $windows $clear] 0 free
    # The shapes themselves by track, for the obstructions' own ends
    set shapes {}
    add_taken_intervals shapes $layer $boxes 0 free
    lassign [layer_tracks $layer] origin count step horizontal
    set half [expr {[$layer getWidth] / 2}]
    set rects {}
    dict for {key spans} $free {
      set index [lindex [split $key ,] 1]
      set center [expr {$origin + $index * $step}]
      set cuts [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
      set beside {}
      foreach side [list [expr {$index - 1}] [expr {$index + 1}]] {
        set side_key [lindex [split $key ,] 0],$side
        if {[dict exists $shapes $side_key]} {
          lappend beside {*}[dict get $shapes $side_key]
        }
      }
      foreach span [interval_difference $spans $cuts] {
        lassign [clear_ends $span $beside $end_margin] low high
        if {$high - $low < $min_length} continue
        if {$horizontal} {
          lappend rects [list $low [expr {$center - $half}] $high [expr {$center + $half}]]
        } else {
          lappend rects [list [expr {$center - $half}] $low [expr {$center + $half}] $high]
        }
      }
    }
    lappend obstructions {*}[add_obstructions $layer $rects]
    puts "TRUNK REPAIR $layer_name: [dict size $free] tracks in the region, [llength $boxes] shapes, [llength $rects] obstructions"
  }
  return $obstructions
}

