# GUIDES SET ASIDE
# The detailed router routes only nets that have guides, so a net whose
# guides are set aside keeps its state through a pass.
proc set_guides_aside {nets} {
  set saved {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  return $saved
}

proc restore_guides {saved} {
  foreach item $saved {
    lassign $item net layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# ROUTED SHAPES
# Wire segments, router patches and vias of a net's wire, in database units
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set point [$shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      }
    }
  }
  return $shapes
}

# Metal rectangles of a net's wire on the given layers
proc metal_boxes {wire layer_names} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "box"} {
      lassign $shape - layer x1 y1 x2 y2
      if {[$layer getName] in $layer_names} {
        lappend boxes [list $layer $x1 $y1 $x2 $y2]
      }
      continue
    }
    lassign $shape - via x y
    foreach via_box [$via getBoxes] {
      set layer [$via_box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layer_names} {
        lappend boxes [list $layer [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
          [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
      }
    }
  }
  return $boxes
}

# HELD NETS
# The router moves routed nets even when their wires are FIXED. So a held
# net has its guides set aside and becomes special for the pass, with its
# shapes as special wires that the router only avoids, and with strips of
# the extra spacing of its rule on the strip layers. Its instance pins come
# off meanwhile: the router stops on a special net's register clock pins
# when it writes the pin access. Pins and wire go back unchanged afterwards.
proc hold_nets {nets strip_layers factor} {
  global held_nets
  set strips [spacing_strips $nets $strip_layers $factor]
  set obstructions {}
  dict for {layer rects} $strips {
    lappend obstructions {*}[add_obstructions $layer $rects]
  }
  set guides [set_guides_aside $nets]
  set wires {}
  set pins {}
  foreach net $nets {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    $wire detach
    lappend wires $net $wire
    foreach iterm [$net getITerms] {
      $iterm disconnect
      lappend pins $net $iterm
    }
    $net setSpecial
  }
  set held_nets [dict create guides $guides obstructions $obstructions wires $wires pins $pins]
  return [llength $obstructions]
}

proc release_nets {} {
  global held_nets
  remove_obstructions [dict get $held_nets obstructions]
  foreach {net wire} [dict get $held_nets wires] {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  foreach {net iterm} [dict get $held_nets pins] {
    $iterm connect $net
  }
  restore_guides [dict get $held_nets guides]
}

# OBSTRUCTIONS
proc add_obstructions {layer rects} {
  set block [ord::get_db_block]
  set created {}
  foreach rect $rects {
    lappend created [odb::dbObstruction_create $block $layer {*}$rect]
  }
  return $created
}

proc remove_obstructions {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Rectangles that cover the area outside the windows, built tile by tile
# to keep their number near that of the windows
proc outside_windows {area windows tile} {
  lassign $area area_x1 area_y1 area_x2 area_y2
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    set x1 [expr {max($x1, $area_x1)}]
    set y1 [expr {max($y1, $area_y1)}]
    set x2 [expr {min($x2, $area_x2)}]
    set y2 [expr {min($y2, $area_y2)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    for {set column [expr {($x1 - $area_x1) / $tile}]} {$column <= ($x2 - 1 - $area_x1) / $tile} {incr column} {
      for {set row [expr {($y1 - $area_y1) / $tile}]} {$row <= ($y2 - 1 - $area_y1) / $tile} {incr row} {
        lappend in_tile($column,$row) [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set rects {}
  for {set row_y1 $area_y1; set row 0} {$row_y1 < $area_y2} {incr row_y1 $tile; incr row} {
    set row_y2 [expr {min($row_y1 + $tile, $area_y2)}]
    set run_x1 $area_x1
    for {set tile_x1 $area_x1; set column 0} {$tile_x1 < $area_x2} {incr tile_x1 $tile; incr column} {
      set tile_x2 [expr {min($tile_x1 + $tile, $area_x2)}]
      if {![info exists in_tile($column,$row)]} continue
      if {$run_x1 < $tile_x1} {
        lappend rects [list $run_x1 $row_y1 $tile_x1 $row_y2]
      }
      set run_x1 $tile_x2
      # Horizontal bands between the window edges inside the tile
      set edges [list $row_y1 $row_y2]
      foreach window $in_tile($column,$row) {
        lassign $window - y1 - y2
        foreach y [list $y1 $y2] {
          if {$y > $row_y1 && $y < $row_y2} {
            lappend edges $y
          }
        }
      }
      set edges [lsort -integer -unique $edges]
      for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set band_y1 [lindex $edges $index]
        set band_y2 [lindex $edges $index+1]
        set covered {}
        foreach window $in_tile($column,$row) {
          lassign $window x1 y1 x2 y2
          if {$y1 <= $band_y1 && $y2 >= $band_y2} {
            lappend covered [list [expr {max($x1, $tile_x1)}] [expr {min($x2, $tile_x2)}]]
          }
        }
        set x $tile_x1
        foreach span [lsort -integer -index 0 $covered] {
          lassign $span low high
          if {$low > $x} {
            lappend rects [list $x $band_y1 $low $band_y2]
          }
          set x [expr {max($x, $high)}]
        }
        if {$x < $tile_x2} {
          lappend rects [list $x $band_y1 $tile_x2 $band_y2]
        }
      }
    }
    if {$run_x1 < $area_x2} {
      lappend rects [list $run_x1 $row_y1 $area_x2 $row_y2]
    }
  }
  return $rects
}

# TRUNK GEOMETRY
# Windows around the pins of the given nets, grown by a margin
proc pin_windows {nets margin} {
  set windows {}
  foreach net $nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $windows
}

# Strips along every shape of the nets on the given layers, as wide as the
# spacing that the factor adds, by layer
proc spacing_strips {nets layer_names factor} {
  set strips {}
  foreach net $nets {
    foreach item [metal_boxes [$net getWire] $layer_names] {
      lassign $item layer x1 y1 x2 y2
      set extra [expr {round(($factor - 1) * [$layer getSpacing])}]
      dict lappend strips $layer \
        [list [expr {$x1 - $extra}] [expr {$y1 - $extra}] $x1 [expr {$y2 + $extra}]] \
        [list $x2 [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]] \
        [list $x1 [expr {$y1 - $extra}] $x2 $y1] \
        [list $x1 $y2 $x2 [expr {$y2 + $extra}]]
    }
  }
  return $strips
}

# Wire segments off the given layers farther from every pin of the net than
# the reach, counted as the sum of the x and y gaps
proc stray_segments {net layer_names reach} {
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count 0
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind ne "box" || [$layer getName] in $layer_names} continue
    set nearest {}
    foreach pin $pins {
      lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
      set gap [expr {max($pin_x1 - $x2, $x1 - $pin_x2, 0) + max($pin_y1 - $y2, $y1 - $pin_y2, 0)}]
      if {$nearest eq {} || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest eq {} || $nearest > $reach} {
      incr count
    }
  }
  return $count
}
