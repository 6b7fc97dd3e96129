source flow/load.tcl
read_checkpoint $build_dir/5_1_global.odb

set block [ord::get_db_block]

# CLOCK DOMAINS
# A scan flop belongs to the port that clocks it, through any clock gate.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_port $inst] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}
puts "SCAN core flops [llength $core_flops], ring flops [llength $ring_flops]"

# CHAIN ORDER
# The core flops are cut into vertical stripes of equal count, one chain per
# stripe. A chain runs up the left half of its stripe and down the right
# half, so that it starts and ends near the scan pins on the south edge.
proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

proc serpentine {flops} {
  set sorted [lsort -command by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $sorted $half end]]]
  return [concat $up $down]
}

set core_chains [expr {$scan_chain_count - 1}]
set sorted [lsort -command by_x $core_flops]
set total [llength $sorted]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $sorted $first $last]]
}
set chains [linsert $chains $ring_chain [serpentine $ring_flops]]

# A chain must not end on a synchronizer's first stage, because that stage
# would then drive a port besides the second stage.
set ordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match *sync_stage1* [$last getName]] && [llength $chain] > 1} {
    set chain [concat [lrange $chain 0 end-2] [list $last [lindex $chain end-1]]]
  }
  lappend ordered $chain
}

# STITCHING
# A chain starts behind the scan input's port buffer and ends in front of
# the scan output's, where the RTL's tie cell was. Ports that had no buffer,
# because they drove nothing or were tied, get one beside the pin.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$direction eq "load" && [$iterm isInputSignal]} {
      return $inst
    }
    if {$direction eq "driver" && [$iterm isOutputSignal]} {
      return $inst
    }
  }
  return NULL
}

proc add_port_buffer {bterm} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${name}_port_buffer]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set chain_index 0
foreach chain $ordered {
  set scan_input [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_output [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    error "scan ports of chain $chain_index missing"
  }
  set previous [$scan_input getNet]
  set buffer [port_buffer $previous load]
  if {$buffer eq "NULL"} {
    set buffer [add_port_buffer $scan_input]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [odb::dbNet_create $block "[$buffer getName]_out"]
  }
  set previous [[$buffer findITerm Y] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set buffer [port_buffer [$scan_output getNet] driver]
  if {$buffer eq "NULL"} {
    set old [$scan_output getNet]
    $scan_output disconnect
    set buffer [add_port_buffer $scan_output]
    set port_net [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $port_net
    $scan_output connect $port_net
    [$buffer findITerm A] connect $previous
  } else {
    set sink [$buffer findITerm A]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous
  }

  # The tie cell that held the output low goes once nothing else reads it.
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
  puts "CHAIN $chain_index [llength $chain] flops, last [[lindex $chain end] getName]"
  incr chain_index
}

global_connect
write_db $build_dir/5_2_stitched.odb
