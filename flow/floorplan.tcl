source flow/load.tcl
read_kit
read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# OUTLINE
# Cells and macros over the core at the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]
# The outline is frozen from the synthesized area of the frozen RTL; later
# netlists keep it and report their own starting utilization.
if {[info exists frozen_core]} {
  puts [format "OUTLINE computed core %.2f x %.2f um, frozen core %.2f x %.2f um" $core_width $core_height {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2 macros %.1f um2 core %.2f x %.2f um, die %.2f x %.2f um = %.1f um2, starting utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] $start_utilization]
odb::dbDoubleProperty_create $block start_utilization $start_utilization

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set core_centre [expr {$core_margin + $core_width / 2}]

# MACROS
# Positions are snapped down to the site grid in x and, in y, to a common
# multiple of the row height and the M4 pitch, so that the macro sits on the
# row grid and its M4 pins on tracks. Only R0 and MY are used, so every macro
# keeps its rails horizontal and its pins on one vertical edge.
proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

set row_dbu [expr {int(round($row_height * $micron))}]
set pitch_dbu [[[ord::get_db_tech] findLayer M4] getPitch]
set macro_y_step [expr {$row_dbu / [gcd $row_dbu $pitch_dbu] * $pitch_dbu / double($micron)}]

proc put_macro {inst x y orientation} {
  global site_width macro_y_step core_margin
  set x [snap $x $site_width $core_margin]
  set y [snap $y $macro_y_step $core_margin]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "MACRO %-28s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set token_bank0 [find_macro fakeram7_2048x39 u_tstore*bank0*]
set token_bank1 [find_macro fakeram7_2048x39 u_tstore*bank1*]
set hist_bank0 [find_macro fakeregfile_128x64 u_hist*bank0*]
set hist_bank1 [find_macro fakeregfile_128x64 u_hist*bank1*]
set prefix_copy0 [find_macro fakeram7_256x256 u_prefix*copy0*]
set prefix_copy1 [find_macro fakeram7_256x256 u_prefix*copy1*]
set work_store [find_macro fakeram_256x128 u_cb*work*]
set code_table0 [find_macro fakeram_256x64 u_ktable*bank0*]
set code_table1 [find_macro fakeram_256x64 u_ktable*bank1*]

# Token store: T1 and T0 against the west edge, top flush, pins east
lassign [master_size $token_bank1] token_width token_height
set token_y [expr {$core_top - $token_height}]
put_macro $token_bank1 $core_left $token_y MY
set token_inner_x [expr {$core_left + $token_width + $token_channel}]
put_macro $token_bank0 $token_inner_x $token_y MY
set token_right [expr {$token_inner_x + $token_width}]

# Prefix store: P1 (pins east) and P0 (pins west) face each other, top flush
lassign [master_size $prefix_copy0] prefix_width prefix_height
set prefix_span [expr {2 * $prefix_width + $prefix_channel}]
set prefix_x [expr {max($token_right + $macro_gap, $core_centre - $prefix_span / 2)}]
set prefix_y [expr {$core_top - $prefix_height}]
put_macro $prefix_copy1 $prefix_x $prefix_y MY
put_macro $prefix_copy0 [expr {$prefix_x + $prefix_width + $prefix_channel}] $prefix_y R0
set prefix_right [expr {$prefix_x + $prefix_span}]

# Code tables: against the east edge with pins west, K1 high and K0 low, with
# the output stream pins and PACK's output flops between them. K1 stays
# below the prefix store where the two would meet.
lassign [master_size $code_table0] table_width table_height
set table_x [expr {$core_right - $table_width}]
set table1_top $core_top
if {$prefix_right > $table_x - $macro_gap} {
  set table1_top [expr {$prefix_y - $macro_gap}]
}
set table1_y [expr {$table1_top - $table_height}]
put_macro $code_table1 $table_x $table1_y R0
put_macro $code_table0 $table_x $core_bottom R0
set stream_centre [expr {($core_bottom + $table_height + $table1_y) / 2}]
set stream_low [expr {max($core_bottom + $table_height + 2 * $macro_halo, $stream_centre - $stream_band / 2)}]
set stream_high [expr {min($table1_y - 2 * $macro_halo, $stream_centre + $stream_band / 2)}]

# Code builder store: W bottom flush, right of the clock and reset pins
lassign [master_size $work_store] work_width work_height
set work_x [expr {$core_centre + $macro_gap}]
put_macro $work_store $work_x $core_bottom R0

# Histograms: H0 (pins east) and H1 (pins west) bottom flush in the south-west
lassign [master_size $hist_bank0] hist_width hist_height
set hist_x [expr {$core_left + 2 * $macro_gap}]
put_macro $hist_bank0 $hist_x $core_bottom MY
put_macro $hist_bank1 [expr {$hist_x + $hist_width + $macro_gap}] $core_bottom R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows are cut around the macros with a halo, and pieces narrower than the
# minimum are removed: the kit places no tap in them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $row_min_width * $micron} {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "ROWS removed $short_rows short pieces"
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Token port west below the token store, output stream east between the code
# tables, clock and reset at the south centre, ring west of them, scan east.
proc edge_band {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

set token_pins [get_ports {tok_*}]
set stream_pins [get_ports {out_*}]
set ring_pins [get_ports {ring_*}]
set scan_pins [get_ports {scan_*}]
set clock_pins [get_ports {clk rst_n}]

set_io_pin_constraint -pin_names $token_pins -region [edge_band left [expr {$core_bottom + 10}] [expr {$token_y - 5}]]
set_io_pin_constraint -pin_names $stream_pins -region [edge_band right $stream_low $stream_high]
set_io_pin_constraint -pin_names $clock_pins -region [edge_band bottom [expr {$core_centre - 3}] [expr {$core_centre + 3}]]
set_io_pin_constraint -pin_names $ring_pins -region [edge_band bottom [expr {$core_centre - 40}] [expr {$core_centre - 5}]]
set scan_low [expr {$work_x + $work_width + 2 * $macro_halo}]
set scan_high [expr {min($scan_low + 55, $table_x - 2 * $macro_halo)}]
set_io_pin_constraint -pin_names $scan_pins -region [edge_band bottom $scan_low $scan_high]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance

# RESERVED TRACKS
# Every fourth M6 and M7 track of the block is kept free for the chip's own
# routing, so it becomes a routing obstruction over the whole die.
set die [$block getDieArea]
foreach layer_name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set count 0
  for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_every} {
    set track [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
    }
    incr count
  }
  puts "RESERVED $layer_name $count tracks"
}

write_db $build_dir/2_floorplan.odb
