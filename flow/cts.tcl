source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/5_3_place.odb
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's
# average of 51.
read_flow_constraints 0
set_flow_dont_use
puts "PADDING [apply_padding] masters"

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# arrives far from the flops. Their clock pins come off for the build and go
# on the nearest register leaf of the same source afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_clock_net $net]} continue
    lappend sram_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "SRAM clock pins disconnected: [expr {[llength $sram_pins] / 2}]"

# TREE
# No dummy loads: a leaf net with one would drive more than register clock
# pins and become a trunk net, bound to M5 and M6.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# SRAMS ONTO THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net that feeds the nearest leaf buffer of the same source, so that the
# SRAM is clocked at the flops' latency with a short leaf wire.
proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# The pins of the token store face a channel without rows, so the buffer
# goes to the nearest row and drives the pin over the macro.
proc nearest_row_point {box} {
  set x [$box xMin]
  set y [$box yMin]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set near_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - 2000)}]
    set near_y [$row_box yMin]
    set gap [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $near_x $near_y]
    }
  }
  return [lrange $best 1 2]
}

set leaves [leaf_buffers]
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set index 0
foreach {iterm source} $sram_pins {
  set best NULL
  foreach buffer [dict get $leaves $source] {
    if {$best eq "NULL" || [distance $buffer $iterm] < [distance $best $iterm]} {
      set best $buffer
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer of $source for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation {*}[nearest_row_point [$iterm getBBox]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  puts [format "SRAM %s/%s on %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] [$best getName]]
  incr index
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The port budgets now count from the mean arrival of the built tree.
read_flow_constraints 1
estimate_parasitics -placement
report_tree cts_built

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TRUNK RULE
# Double spacing on the trunk nets only; the router keeps them on M5 and M6.
set spacing {}
foreach layer $clock_trunk_layers {
  lappend spacing $layer *$clock_trunk_spacing
}
create_ndr -name clock_trunk -spacing $spacing
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "TRUNK [llength $trunks] nets on clock_trunk"

# LEAF RULE
# Leaf nets (clock nets to register clock pins only) are wider on the layers
# of clock_leaf_width: in the crowded PACK distance tables both routers took
# leaves round the area, and on M3 at the default width 80 um of leaf wire
# gave 70 ps of clock pin slew at TT against the 60 ps limit.
if {[llength $clock_leaf_width]} {
  set widths {}
  set spacings {}
  foreach {layer factor} $clock_leaf_width {
    lappend widths $layer *$factor
    lappend spacings $layer *1
  }
  create_ndr -name clock_leaf -width $widths -spacing $spacings
  set leaves 0
  dict for {name net} [clock_network] {
    if {$net in $trunks} continue
    assign_ndr -ndr clock_leaf -net [$net getName]
    incr leaves
  }
  puts "LEAF $leaves nets on clock_leaf"
}

report_tree cts
report_stage cts
write_db $build_dir/6_1_cts.odb
