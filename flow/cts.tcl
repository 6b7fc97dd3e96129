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

# CLOCK GATES
# A gate drives its registers itself where some gate master meets the slew
# target at their clock pins, so that its output is a leaf net and only its
# input a trunk. Each gate moves to the centre of its registers and is sized
# from the smallest master up, with a leaf buffer's slew annotated at its
# clock input until the tree exists. Where no master serves, a copy of the
# gate takes the registers beyond the median of the longer side of their box;
# where the two halves still fail, the gate keeps ICGx1 and a tree below it.
proc gate_registers {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc place_at_registers {gate} {
  set sum_x 0
  set sum_y 0
  set pins [gate_registers $gate]
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

proc gate_sink_slew {gate} {
  set worst 0
  set net [sta::find_net [[[$gate findITerm GCLK] getNet] getName]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc size_gate {gate} {
  global clock_gate_masters clock_gate_slew_target_ps
  foreach master $clock_gate_masters {
    replace_cell [sta::find_instance [$gate getName]] [lindex [get_lib_cells */$master] 0]
    if {[gate_sink_slew $gate] <= $clock_gate_slew_target_ps} {
      return $master
    }
  }
  return {}
}

proc annotate_gate_input {gate} {
  global clock_gate_input_slew_ps
  foreach scene {ss ff} {
    set_assigned_transition -scene $scene $clock_gate_input_slew_ps [sta::find_pin [[$gate findITerm CLK] getName]]
  }
}

proc split_gate {gate} {
  set block [ord::get_db_block]
  set pins [gate_registers $gate]
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [expr {$axis ? $ys : $xs}]]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_split]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach index [lrange $order [expr {[llength $order] / 2}] end] {
    set iterm [lindex $pins $index]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setPlacementStatus PLACED
  place_at_registers $copy
  place_at_registers $gate
  return $copy
}

proc merge_gate {gate copy} {
  set net [[$gate findITerm GCLK] getNet]
  set copy_net [[$copy findITerm GCLK] getNet]
  foreach iterm [gate_registers $copy] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
  place_at_registers $gate
}

foreach gate [clock_gates] {
  place_at_registers $gate
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach gate [clock_gates] {
  annotate_gate_input $gate
}

set direct_gates {}
set tree_gates {}
set split_gates {}
set failed {}
foreach gate [clock_gates] {
  set chosen [size_gate $gate]
  if {$chosen eq {}} {
    lappend failed $gate [gate_sink_slew $gate]
    continue
  }
  lappend direct_gates $gate
  puts [format "GATE %s direct: %d registers, %s, %.1f ps" [$gate getName] [llength [gate_registers $gate]] $chosen [gate_sink_slew $gate]]
}

set copies {}
foreach {gate slew} $failed {
  set registers [llength [gate_registers $gate]]
  lappend copies $gate [split_gate $gate] $slew $registers
}
estimate_parasitics -placement
foreach {gate copy slew registers} $copies {
  annotate_gate_input $copy
  set name [$gate getName]
  set chosen [size_gate $gate]
  set copy_chosen [size_gate $copy]
  if {$chosen ne {} && $copy_chosen ne {}} {
    lappend direct_gates $gate $copy
    lappend split_gates $name
    puts [format "GATE %s split: %d registers, %s and %s, %.1f and %.1f ps" $name $registers $chosen $copy_chosen \
      [gate_sink_slew $gate] [gate_sink_slew $copy]]
    continue
  }
  merge_gate $gate $copy
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[lindex $clock_gate_masters 0]] 0]
  lappend tree_gates $gate
  puts [format "GATE %s tree: %d registers, %.1f ps with %s" $name $registers $slew [lindex $clock_gate_masters end]]
}
unset_propagated_clock [all_clocks]
sta::remove_delay_slew_annotations
read_flow_constraints 0
puts "GATES [llength $direct_gates] direct ([llength $split_gates] groups split), [llength $tree_gates] with a tree"

# TREE
# The tree is built with the stock balancing of gated branches. The outputs
# of the direct gates are leaf nets and get no tree. No dummy loads: a leaf
# net with one would drive more than register clock pins and become a trunk
# net, bound to M5 and M6.
set leaf_gate_nets {}
foreach gate $direct_gates {
  lappend leaf_gate_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_cts_config -skip_nets [join $leaf_gate_nets]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# DELAY BUFFERS BELOW DIRECT GATES
# The tree builder pads short gated branches with delay buffers below the
# gate, even on a net it builds no tree for. Below a direct gate they would
# make its output a trunk net, so its registers go back on the gate's output
# and the buffers go.
proc buffers_below {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_register_clock $iterm]} {
      set buffer [$iterm getInst]
      lappend buffers $buffer {*}[buffers_below [[$buffer findITerm Y] getNet]]
    }
  }
  return $buffers
}

set removed 0
foreach gate $direct_gates {
  set output [[$gate findITerm GCLK] getNet]
  foreach buffer [buffers_below $output] {
    set below [[$buffer findITerm Y] getNet]
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    incr removed
  }
}
puts "GATES delay buffers removed below direct gates: $removed"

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

# DIRECT GATES IN THE TREE
# The tree builder takes a direct gate's clock pin as a register's, so its
# registers arrive a gate delay after the others. Each gate's clock pin moves
# up the tree to the buffer level whose arrival at SS puts its registers
# nearest the mean arrival of the other registers of the clock. A leaf buffer
# left without loads goes.
proc ss_arrival {iterm} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0] rise]
  return [dict get [lindex [dict values $times] 0] ss]
}

proc pin_name {iterm} {
  return [get_full_name [sta::find_pin [$iterm getName]]]
}

set direct_pins {}
foreach gate $direct_gates {
  foreach iterm [gate_registers $gate] {
    dict set direct_pins [pin_name $iterm] 1
  }
}
set arrival {}
set pin_clock {}
set targets {}
dict for {clock pins} [::clock_arrival::latencies] {
  set sum 0
  set count 0
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set arrival $name [dict get $corners ss]
    dict set pin_clock $name $clock
    if {![dict exists $direct_pins $name]} {
      set sum [expr {$sum + [dict get $corners ss]}]
      incr count
    }
  }
  dict set targets $clock [expr {$sum / $count}]
}

set moves {}
foreach gate $direct_gates {
  set sum 0
  set pins [gate_registers $gate]
  foreach iterm $pins {
    set sum [expr {$sum + [dict get $arrival [pin_name $iterm]]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set target [dict get $targets [dict get $pin_clock [pin_name [lindex $pins 0]]]]
  set clock_pin [$gate findITerm CLK]
  set start [ss_arrival $clock_pin]
  set net [$clock_pin getNet]
  set best [list [expr {abs($mean - $target)}] $net 0 $mean]
  set level 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set input [$buffer findITerm A]
    set predicted [expr {$mean - $start + [ss_arrival $input]}]
    set net [$input getNet]
    incr level
    if {abs($predicted - $target) < [lindex $best 0]} {
      set best [list [expr {abs($predicted - $target)}] $net $level $predicted]
    }
  }
  lassign $best error net level predicted
  lappend moves $gate $net
  puts [format "GATE %s up %d levels: registers %.1f ps, predicted %.1f, clock mean %.1f" [$gate getName] $level \
    [sta::time_sta_ui $mean] [sta::time_sta_ui $predicted] [sta::time_sta_ui $target]]
}
set removed 0
foreach {gate net} $moves {
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq $net} continue
  $clock_pin disconnect
  $clock_pin connect $net
  while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
    set buffer [[$leaf getFirstOutput] getInst]
    set empty $leaf
    set leaf [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $empty
    incr removed
  }
}
puts "GATES in the tree: [llength $direct_gates], buffers left without loads removed: $removed"
detailed_placement
estimate_parasitics -placement

# SRAM FEEDS
# Only gated registers sit along the top edge, so the nearest register leaf of
# an SRAM's own clock can lie 90 um from its clock pin, and the long wire from
# that leaf's parent net put the SRAM clock 115 ps after the mean at FF. Each
# SRAM buffer takes its clock from a feed buffer beside the driver of the tree
# level whose arrival at SS puts the SRAM clock pin nearest the clock's mean,
# so the long wire hangs on the feed alone.
proc beside_driver {buffer net} {
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

proc buffer_driven {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return 0
  }
  return [string match BUF* [[[$driver getInst] getMaster] getName]]
}

set feeds {}
set index 0
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} continue
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set feed [odb::dbInst_create $block $sram_buffer sram_clock_feed_$index]
  set feed_net [odb::dbNet_create $block sram_feed_$index]
  $feed_net setSigType CLOCK
  $input disconnect
  $input connect $feed_net
  [$feed findITerm Y] connect $feed_net
  [$feed findITerm A] connect $parent
  beside_driver $feed $parent
  lappend feeds $feed $buffer
  incr index
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set moves {}
foreach {feed buffer} $feeds {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_pin $iterm
    }
  }
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[sta::find_pin [$sram_pin getName]] vertices] 0] rise]] 0]
  set target [dict get $targets $clock]
  set feed_input [$feed findITerm A]
  set start [ss_arrival $feed_input]
  set mean [ss_arrival $sram_pin]
  set net [$feed_input getNet]
  set best [list [expr {abs($mean - $target)}] $net 0 $mean]
  set level 0
  while {[buffer_driven $net]} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    set net [$input getNet]
    if {![buffer_driven $net]} break
    set predicted [expr {$mean - $start + [ss_arrival $input]}]
    incr level
    if {abs($predicted - $target) < [lindex $best 0]} {
      set best [list [expr {abs($predicted - $target)}] $net $level $predicted]
    }
  }
  lassign $best error net level predicted
  lappend moves $feed $net
  puts [format "SRAM %s fed %d levels up: clock pin %.1f ps, predicted %.1f, clock mean %.1f" \
    [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName] $level [sta::time_sta_ui $mean] \
    [sta::time_sta_ui $predicted] [sta::time_sta_ui $target]]
}
foreach {feed net} $moves {
  set feed_input [$feed findITerm A]
  if {[$feed_input getNet] eq $net} continue
  $feed_input disconnect
  $feed_input connect $net
  beside_driver $feed $net
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {feed buffer} $feeds {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      puts [format "SRAM %s clock pin %.1f ps at SS" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [sta::time_sta_ui [ss_arrival $iterm]]]
    }
  }
}

# GATE SIZES ON THE BUILT TREE
# With the tree's own slew at the clock inputs, a direct gate over the
# target steps up a master.
foreach gate $direct_gates {
  set name [$gate getName]
  set index [lsearch $clock_gate_masters [[$gate getMaster] getName]]
  while {[gate_sink_slew $gate] > $clock_gate_slew_target_ps && $index + 1 < [llength $clock_gate_masters]} {
    incr index
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[lindex $clock_gate_masters $index]] 0]
    puts [format "GATE %s up to %s: %.1f ps" $name [lindex $clock_gate_masters $index] [gate_sink_slew $gate]]
  }
}
detailed_placement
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
