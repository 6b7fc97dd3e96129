# CONSTRAINTS
# The flow's constraints, with the tree's latencies once it is built. The
# freed scan enable keeps its hold checks against both clocks. Its setup is
# timed in the shift mode (10 ns) only, where it is an input under the 4 ns
# scan budget, because the functional mode holds it low. Repair stages add the
# port hold margin; the routed database is judged as sign-off judges it.
proc read_flow_constraints {tree_built {port_margin 1}} {
  global flow_free_ports clock_wire_layer clock_slew_max_ps port_hold_inputs port_hold_margin_ps
  set ::clock_tree_built $tree_built
  read_constraints
  set_false_path -setup -from [get_ports $flow_free_ports]
  if {$port_margin} {
    foreach {clock patterns} $port_hold_inputs {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$port_hold_margin_ps}] -add_delay [get_ports $patterns]
    }
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set_max_transition $clock_slew_max_ps -clock_path [all_clocks]
}

# CLOCK NETWORK
# A register clock pin is a clock pin of a flop or an SRAM. Clock gates,
# buffers and any other cell pass the clock on.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_clock_gate $inst]}]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc clock_network {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_register_clock $iterm]} continue
      foreach output [output_iterms [$iterm getInst]] {
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $seen
}

proc is_clock_net {net} {
  global clock_network_cache
  if {![info exists clock_network_cache]} {
    set clock_network_cache [clock_network]
  }
  return [dict exists $clock_network_cache [$net getName]]
}

# Trunk: every clock net that drives something other than register clock pins
proc trunk_nets {} {
  set trunks {}
  dict for {name net} [clock_network] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_register_clock $iterm]} {
        lappend trunks $net
        break
      }
    }
  }
  return $trunks
}

# The port net or clock gate output above a net, through buffers
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Buffers that drive register clock pins, by clock source
proc leaf_buffers {} {
  set leaves {}
  dict for {name net} [clock_network] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        dict lappend leaves [clock_source $net] $inst
        break
      }
    }
  }
  return $leaves
}

# TREE REPORT
# Latency at each register, as the port budgets count it, and the spread of
# the registers on port paths around the mean.
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

proc port_registers {} {
  global port_budget_ports
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set forward {}
  set backward {}
  foreach port [get_ports $port_budget_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  # Forward from the inputs and backward from the outputs through logic
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f[$net getName]]} continue
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b[$net getName]]} continue
    dict set seen b[$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend backward [$iterm getNet]
      }
    }
  }
  return $registers
}

proc report_tree {stage} {
  global build_dir port_skew_max_ps clock_slew_max_ps
  set port_registers [port_registers]
  set lines {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set low {}
      set high {}
      set port_worst 0
      set port_name ""
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        if {$low eq {} || $time < $low} { set low $time }
        if {$high eq {} || $time > $high} { set high $time }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $port_registers $cell] && abs($time - $mean) > abs($port_worst)} {
          set port_worst [expr {$time - $mean}]
          set port_name $cell
        }
      }
      lappend lines [format "CLOCK %s %s latency mean %.1f min %.1f max %.1f skew %.1f ps; port registers %.1f ps from the mean (%s)" \
        $name $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
        [sta::time_sta_ui [expr {$high - $low}]] [sta::time_sta_ui $port_worst] $port_name]
    }
  }
  set worst_slew 0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "CLOCK pin slew worst %.1f ps at %s (limit %s)" $worst_slew $worst_pin $clock_slew_max_ps]
  set channel [open $build_dir/reports/${stage}_tree.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
