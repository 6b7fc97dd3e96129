source flow/load.tcl
source flow/clock_nets.tcl
read_checkpoint $build_dir/6_2_leaf.odb
read_flow_constraints 1 0
set_flow_dont_use
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The patch is judged on the routed wires of both corners, from the SPEF
# that flow/extract_check.tcl wrote in a session of its own: extraction in this
# session would drop the router's patches from the database written below.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_2_leaf.spef
}
report_stage eco_before

# VT SWAPS
# A cell changes only its threshold flavour: the kit's three flavours of a
# cell share size and pins, so the routed wires stay valid and nothing moves.
# Fillers come after this stage and follow the new implants.
proc flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem tag]} {
    return [list $stem $tag]
  }
  return {}
}

# Swaps are collected from a report first and made after it.
proc swap_all {swaps} {
  set count 0
  foreach {cell tag} $swaps {
    set inst [sta::sta_to_db_inst $cell]
    lassign [flavour [[$inst getMaster] getName]] stem -
    if {[[ord::get_db] findMaster $stem$tag] eq "NULL"} continue
    replace_cell $cell $stem$tag
    incr count
  }
  return $count
}

# Cells of the worst path to each failing endpoint, read from a timing
# report: launch register and logic, not the capture register. The report is
# read as text, since the timer's path objects do not survive a cell change.
# Slacks are in ps.
proc failing_path_cells {delay margin args} {
  global build_dir
  set file $build_dir/reports/eco_paths.txt
  report_checks -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -format full -digits 1 {*}$args > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set cells {}
  set endpoints 0
  foreach block [lrange [regexp -all -inline -indices {Startpoint:} $text] 0 end] {
    lassign $block first
    set section [string range $text $first [expr {[string first "data arrival time" $text $first] - 1}]]
    set names {}
    foreach line [split $section "\n"] {
      if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\w+)\s+\((\S+)\)} $line -> name pin master]} {
        lappend names $name
      }
    }
    incr endpoints
    foreach name [lrange $names 0 end-1] {
      set cell [sta::find_instance $name]
      if {$cell eq "NULL" || $cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_cell $inst]} continue
      dict set cells $inst $cell
    }
  }
  return [list $endpoints $cells]
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [is_clock_net $net]} {
      return 1
    }
  }
  return 0
}

proc cell_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SETUP
# Each pass takes the failing endpoints at the slow corner and speeds the
# cells of each worst path by one flavour (R to L, L to SL). The passes run
# again after the hold swaps: the hold swaps judge each cell's setup slack
# before any of the pass's swaps, so several slower cells on one path can
# together take more than the guard. Hold misses that the second setup
# passes leave go to the buffer patch.
set faster {R L L SL}
set setup_swaps 0
proc setup_passes {label} {
  global eco_passes eco_setup_margin_ps faster setup_swaps
  for {set pass 0} {$pass < $eco_passes} {incr pass} {
    lassign [failing_path_cells max $eco_setup_margin_ps -corner ss] endpoints cells
    if {!$endpoints} break
    set swaps {}
    foreach {inst cell} $cells {
      set current [lindex [flavour [[$inst getMaster] getName]] 1]
      if {![dict exists $faster $current]} continue
      dict set swaps $cell [dict get $faster $current]
    }
    set swapped [swap_all $swaps]
    incr setup_swaps $swapped
    puts "ECO setup pass $pass $label: $endpoints endpoints, $swapped cells faster"
    if {!$swapped} break
  }
}
setup_passes "before hold"

# HOLD
# Each pass takes the failing endpoints at either corner and slows one
# flavour (SL to L, L to R) the cells of each worst path whose own setup
# slack at the slow corner stays above the setup guard.
set slower {SL L L R}
set hold_swaps 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  lassign [failing_path_cells min $eco_hold_margin_ps] endpoints cells
  if {!$endpoints} break
  set swaps {}
  foreach {inst cell} $cells {
    set current [lindex [flavour [[$inst getMaster] getName]] 1]
    if {![dict exists $slower $current]} continue
    if {[cell_setup_slack $inst] < $eco_setup_guard_ps} continue
    dict set swaps $cell [dict get $slower $current]
  }
  set swapped [swap_all $swaps]
  incr hold_swaps $swapped
  puts "ECO hold pass $pass: $endpoints endpoints, $swapped cells slower"
  if {!$swapped} break
}
setup_passes "after hold"
puts "ECO $setup_swaps cells faster, $hold_swaps cells slower"

report_stage eco
write_db $build_dir/6_2_eco.odb
