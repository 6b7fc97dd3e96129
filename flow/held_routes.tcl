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

# Wire pieces of the trunks outside the trunk layers, beyond the pin access
# reach of their pins, over all trunks
proc trunk_strays {trunks} {
  global clock_trunk_layers clock_pin_access_um
  set reach [expr {round($clock_pin_access_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set count 0
  foreach net $trunks {
    incr count [stray_segments $net $clock_trunk_layers $reach]
  }
  return $count
}

# Instance and port pins of a net, by name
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

# TRUNKS HELD
# The router moves routed nets even when their wires are FIXED, so for each
# pass the trunks near the nets to route are held as special nets (see
# HELD NETS above). Trunks further away stay ordinary nets, because a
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

# Markers of a rule check report, as lists {type layer sources box}, with
# the sources sorted and the box in database units. Every marker must have a
# type, sources and a box, and the count must equal the report's count of
# violation types, or the report is not read.
proc read_markers {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set markers {}
  set type ""
  set sources {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> words]} {
      # Words, not a Tcl list: a list would drop the backslashes of escaped
      # names, which then match no net of the database.
      set sources [lsort [regexp -all -inline {\S+} $words]]
    } elseif {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s+on Layer\s+(\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        error "a marker without a violation type in $file: $line"
      }
      lappend markers [list $type $layer $sources [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]]
      set type ""
    }
  }
  set types [regexp -all -line {^\s*violation type:} $text]
  if {$types != [llength $markers]} {
    error "$file has $types violation types but [llength $markers] markers were read"
  }
  return $markers
}

# Whether a marker involves a net routed again or a new cell
proc marker_ours {marker routed added} {
  foreach source [lindex $marker 2] {
    if {([regexp {^net:(.+)$} $source -> name] && [dict exists $routed $name])
        || ([regexp {^inst:(.+)$} $source -> name] && [dict exists $added $name])} {
      return 1
    }
  }
  return 0
}

# Counts of markers by type, layer and sources
proc marker_counts {markers} {
  set counts {}
  foreach marker $markers {
    dict incr counts [lrange $marker 0 2]
  }
  return $counts
}

# The markers of a fresh check that the patch is held to: those that involve
# a net routed again or a new cell, of each type, layer and set of sources
# that has more markers than in the check of the patch's input (baseline, a
# dictionary of marker_counts; empty for none). The bare checker also
# reports false markers at the edges of its tiles, so a rerouted net that
# crosses such an edge again keeps markers of the same type, layer and
# sources, often at another place on the same edge; sign-off's routing check
# leaves those out, and passed the routed database with 354 of them.
proc patch_faults {markers routed added baseline} {
  set ours {}
  foreach marker $markers {
    if {[marker_ours $marker $routed $added]} {
      lappend ours $marker
    }
  }
  set counts [marker_counts $ours]
  set faults {}
  foreach marker $ours {
    set key [lrange $marker 0 2]
    set before [expr {[dict exists $baseline $key] ? [dict get $baseline $key] : 0}]
    if {[dict get $counts $key] > $before} {
      lappend faults $marker
    }
  }
  return $faults
}

# Net names of markers
proc marker_nets {markers} {
  set names {}
  foreach marker $markers {
    foreach source [lindex $marker 2] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Signal nets of the cells within reach (database units) of the markers. A
# net whose own wire breaks a rule next to its pins routes the same way again
# while its neighbours stay, so the next pass routes those neighbours too.
proc fault_neighbours {markers reach} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $markers {
      lassign [lindex $marker 3] x1 y1 x2 y2
      if {[$box xMax] < $x1 - $reach || [$box xMin] > $x2 + $reach
          || [$box yMax] < $y1 - $reach || [$box yMin] > $y2 + $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
      break
    }
  }
  return $names
}

# PATCH ROUTING
# Routes again, on a routed database, the nets in the list named by
# rerouted_var, which have lost their wires; added holds the names of new
# cells. The trunks within trunk_reach_um of those nets are held for each pass
# (none for a reach of 0). The router checks its own work against a held
# trunk as against a supply wire: corner and end-of-line spacing to it went
# unreported in the leaf route stage and were found by sign-off's check on
# the written database. A pass can stop on
# a pin without an access point (DRT-1231) on a net that the patch did not
# touch: the patch then fails at once and names those nets, for a new
# session (see below). The router's own count can miss a violation that the
# design rule check finds afterwards: the patch is held to the markers of
# that check that patch_faults names against baseline (marker_counts of the
# same check on the patch's input, read before the edits). Their nets, and
# the signal nets of the cells within 1 um of their markers, lose their wires
# and route again in the next pass, at most retries passes after the first. The routed nets
# must then have wires and show no violation, and every trunk must be as it
# was (trunk_signatures, taken before the patch; an empty dictionary leaves
# that check to the caller); reports and a failed database carry the prefix.
# An end_iter above 0 caps the router's iterations in each pass. When the
# patch fails on pins without access or on violations, ::route_patch_failure
# holds the kind (access, violations or rules), the rule report, the names
# of the nets involved and the boxes of the markers held against the patch,
# for a caller that tries again in a new session.
# Returns the routing time in seconds.
proc route_patch {rerouted_var added trunks trunk_signatures prefix trunk_reach_um retries {end_iter 0} {baseline {}}} {
  upvar 1 $rerouted_var rerouted
  global build_dir
  set block [ord::get_db_block]
  set trunk_names {}
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set routed {}
  foreach net $rerouted {
    dict set routed [$net getName] 1
  }
  set route_started [clock seconds]
  for {set attempt 0} {1} {incr attempt} {
    set held {}
    if {$trunk_reach_um > 0} {
      set held [trunks_near $trunks $rerouted [expr {round($trunk_reach_um * [$block getDbUnitsPerMicron])}]]
    }
    hold_nets $held {} 1
    puts "TRUNKS HELD [llength $held] of [llength $trunks] nets"
    set limit {}
    if {$end_iter > 0} {
      set limit [list -droute_end_iter $end_iter]
    }
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build_dir/reports/${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$limit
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
      # A second pass in the session after such a stop started with about
      # a hundred violations that no iteration removed, where a new session
      # with these nets' wires destroyed up front routed clean: so the
      # caller gets the nets and starts a new session.
      set ::route_patch_failure [list access "" [lmap net $again {$net getName}] {}]
      error "detailed routing stopped on [llength $again] pins without access"
    } else {
      set violations [drt::detailed_route_num_drvs]
      if {$violations > 0} {
        set ours {}
        foreach marker [read_markers $build_dir/reports/${prefix}_drc.rpt] {
          if {[marker_ours $marker $routed $added]} {
            lappend ours $marker
          }
        }
        set names [marker_nets $ours]
        set ::route_patch_failure [list violations $build_dir/reports/${prefix}_drc.rpt $names \
          [lmap marker $ours {lindex $marker 3}]]
        write_db $build_dir/6_2_${prefix}_failed.odb
        error "$violations routing violations after the patch, see reports/${prefix}_drc.rpt"
      }
      drt::check_drc -output_file $build_dir/reports/${prefix}_check_drc.rpt
      set faults [patch_faults [read_markers $build_dir/reports/${prefix}_check_drc.rpt] $routed $added $baseline]
      puts "ROUTE $prefix pass $attempt: [llength $faults] markers of the fresh check held against the patch"
      if {![llength $faults]} break
      set names [concat [marker_nets $faults] [fault_neighbours $faults \
        [expr {round(1.0 * [$block getDbUnitsPerMicron])}]]]
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $trunk_names $name] && $net ni $again} {
          lappend again $net
        }
      }
      set cause "[llength $faults] rule violations"
    }
    if {$attempt >= $retries} {
      set ::route_patch_failure [list rules $build_dir/reports/${prefix}_check_drc.rpt [lmap net $again {$net getName}] \
        [lmap marker $faults {lindex $marker 3}]]
      write_db $build_dir/6_2_${prefix}_failed.odb
      error "detailed routing left $cause after [expr {$attempt + 1}] passes, see reports/${prefix}_check_drc.rpt"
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
    puts "ROUTE $prefix pass $attempt left $cause, [llength $again] nets routed again"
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
    write_db $build_dir/6_2_${prefix}_failed.odb
    error "[llength $opens] nets without a wire after the patch: [lrange $opens 0 19]"
  }
  foreach net $trunks {
    if {![dict size $trunk_signatures]} break
    if {[wire_signature $net] ne [dict get $trunk_signatures [$net getName]]} {
      write_db $build_dir/6_2_${prefix}_failed.odb
      error "the clock trunk net [$net getName] changed in the patch"
    }
  }
  if {[check_antennas -report_file $build_dir/reports/antenna_${prefix}.txt]} {
    error "antenna violations after the patch"
  }
  return $route_seconds
}
