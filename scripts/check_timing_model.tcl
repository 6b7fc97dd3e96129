source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set figures_file $::env(MODEL_FIGURES)
set limit_ps 3.0
set limit_share 0.02

# DESIGN
# The flat side times the routed netlist with its parasitics. The model side
# puts the Liberty model in place of the block, so that the model's arcs are
# timed as a chip would time them, derates included.
suppress_msg 1212
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty -corner $corner $lib
}
if {$side eq "flat"} {
  read_verilog $::env(MODEL_NETLIST)
  link_design $design_name
  read_spef $::env(MODEL_SPEF)
} else {
  read_liberty -corner $corner $::env(MODEL_LIB)
  set widths {}
  set directions {}
  foreach pin [get_lib_pins */$design_name/*] {
    set name [get_name $pin]
    if {$name in {VDD VSS} || [regexp {\[} $name]} continue
    dict set directions $name [get_property $pin direction]
    set bits [llength [get_lib_pins -quiet */$design_name/$name\[*\]]]
    dict set widths $name $bits
  }
  set top ${design_name}_in_place
  set wrapper [file rootname $figures_file].v
  set channel [open $wrapper w]
  puts $channel "module $top ([join [dict keys $directions] ", "]);"
  dict for {name direction} $directions {
    set width [dict get $widths $name]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [expr {$direction eq "input" ? "input" : "output"}] $range$name;"
  }
  set connections {}
  dict for {name direction} $directions {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $design_name u_block ([join $connections ", "]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design $top
}

# The model's own constraints: the functional mode without input drivers
set ::model_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc

# FIGURES
set check_pins {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set check_pins [get_full_name $pin] 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc path_delay {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Port to register: the constraint as seen at the clock port, setup as delay
# plus setup time less capture latency, hold the other way round. Clock
# uncertainty stays out, as in a model. Found: {clock {figure pin}}.
proc input_figures {port kind transition} {
  global check_pins
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  set found {}
  foreach path_end [find_timing_paths -${transition}_from $port -path_delay $min_max \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained]} continue
    set end_pin [$path_end pin]
    if {![$path_end is_check] && ![$path_end is_gated_clock] && ![dict exists $check_pins [get_full_name $end_pin]]} continue
    set delay [path_delay $path_end]
    set margin [ps [$path_end margin]]
    set latency [ps [$path_end target_clk_delay]]
    set figure [expr {$kind eq "setup" ? $delay + $margin - $latency : $margin + $latency - $delay}]
    set clock [get_name [$path_end target_clk]]
    if {![dict exists $found $clock] || $figure > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $figure [get_full_name $end_pin]]
    }
  }
  return $found
}

# Register to port: arrival at the port after the launching edge
proc output_figures {port transition min_max} {
  set found {}
  foreach path_end [find_timing_paths -${transition}_to $port -path_delay $min_max \
      -group_path_count 1000 -endpoint_path_count 1000] {
    if {[$path_end is_unconstrained]} continue
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set clock [get_name [get_property $path_end startpoint_clock]]
    set figure [get_property [lindex [get_property $path_end points] end] arrival]
    if {[dict exists $found $clock]} {
      set other [lindex [dict get $found $clock] 0]
      if {$min_max eq "max" ? $figure <= $other : $figure >= $other} continue
    }
    dict set found $clock [list $figure [get_full_name $start]]
  }
  return $found
}

# Clock arrival at the register or clock gate of a found pin. Every path end
# is read before an arrival is asked for, since a new search frees them.
proc register_clock {pin_name min_max} {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]
        || ([get_property $pin direction] eq "input" && [get_property $pin is_clock])} {
      return [get_property $pin arrival_${min_max}_rise]
    }
  }
  error "no clock pin on [get_full_name $cell]"
}

# Keys {port kind clock transition}, kind setup, hold, output or early;
# values {figure arrival}, the arrival of the clock at the port register.
set figures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk VDD VSS}} continue
  foreach transition {rise fall} {
    if {[get_property $port direction] eq "input"} {
      set found [dict create setup [input_figures $port setup $transition] hold [input_figures $port hold $transition]]
      set sides {setup min hold max}
    } else {
      set found [dict create output [output_figures $port $transition max] early [output_figures $port $transition min]]
      set sides {output max early min}
    }
    dict for {kind by_clock} $found {
      dict for {clock result} $by_clock {
        lassign $result figure pin_name
        set arrival [expr {$side eq "flat" ? [register_clock $pin_name [dict get $sides $kind]] : ""}]
        dict set figures [list $name $kind $clock $transition] [list $figure $arrival]
      }
    }
  }
}
if {![dict size $figures]} {
  error "no port of the $side side has a timed arc"
}

# CLOCK TREES
# Early and late arrival at every register clock pin, against the model's
# clock tree paths, under keys {clock tree_min|tree_max clock rise}.
if {$side eq "flat"} {
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      foreach min_max {min max} {
        set arrival [get_property $pin arrival_${min_max}_rise]
        set key [list $name tree_$min_max $name rise]
        if {![dict exists $figures $key]
            || ($min_max eq "min" && $arrival < [lindex [dict get $figures $key] 0])
            || ($min_max eq "max" && $arrival > [lindex [dict get $figures $key] 0])} {
          dict set figures $key [list $arrival {}]
        }
      }
    }
  }
} else {
  set channel [open $::env(MODEL_LIB)]
  set pin ""
  set type ""
  set group ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group
    if {[regexp {^(min|max)_clock_tree_path$} $type -> min_max] && $group eq "cell_rise"
        && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      dict set figures [list $pin tree_$min_max $pin rise] [list $value {}]
    }
  }
  close $channel
}

if {$side eq "flat"} {
  set channel [open $figures_file w]
  puts $channel $figures
  close $channel
  puts "TIMING MODEL $corner flat figures of [dict size $figures] arcs in $figures_file"
  exit 0
}

# COMPARISON
# Every arc is judged alone; a group's line gives the worst figures of its
# pins and transitions. The early clock-to-output is not in the model and is
# printed for the chip's hold checks only. The model's clock tree paths are
# nominal, for the chip's clock tree, and are printed beside the derated
# arrivals without a judgement.
set channel [open $::env(MODEL_FLAT_FIGURES)]
set flat_figures [read $channel]
close $channel
set rows {}
set faults {}
set compared 0

proc keep {group key value side} {
  upvar rows rows
  if {![dict exists $rows $group $key]
      || ($side eq "max" && $value > [dict get $rows $group $key])
      || ($side eq "min" && $value < [dict get $rows $group $key])} {
    dict set rows $group $key $value
  }
}

set labels {setup setup hold hold output clock-to-output early "early clock-to-output" tree_min "clock tree min" tree_max "clock tree max"}
foreach key [lsort -unique [concat [dict keys $flat_figures] [dict keys $figures]]] {
  lassign $key name kind clock transition
  set group [list [regsub {\[\d+\]$} $name ""] $clock]
  set label "$name [dict get $labels $kind][expr {[string match tree_* $kind] ? "" : " $transition"}]"
  dict set rows $group seen 1
  if {[dict exists $flat_figures $key]} {
    lassign [dict get $flat_figures $key] flat arrival
    keep $group "$kind flat" $flat [expr {$kind eq "early" ? "min" : "max"}]
    if {$arrival ne ""} {
      keep $group "arrival min" $arrival min
      keep $group "arrival max" $arrival max
    }
  }
  if {$kind eq "early"} continue
  if {![dict exists $figures $key]} {
    dict lappend faults $group [format "%s: no arc in the model, flat %.1f ps" $label $flat]
    continue
  }
  set model [lindex [dict get $figures $key] 0]
  keep $group "$kind model" $model max
  if {[string match tree_* $kind]} {
    dict set rows $group tree 1
    continue
  }
  if {![dict exists $flat_figures $key]} {
    dict lappend faults $group [format "%s: no flat path, model %.1f ps" $label $model]
    continue
  }
  incr compared
  set difference [expr {abs($model - $flat)}]
  set limit [expr {max($limit_ps, $limit_share * abs($flat))}]
  if {![dict exists $rows $group worst] || $difference > [lindex [dict get $rows $group worst] 0]} {
    dict set rows $group worst [list $difference $limit $label]
  }
  if {$difference > $limit} {
    dict lappend faults $group [format "%s: model %.1f, flat %.1f ps, %.1f apart (limit %.1f)" $label $model $flat $difference $limit]
  }
}

# REPORT
set lines {}
foreach group [lsort [dict keys $rows]] {
  lassign $group base clock
  set parts {}
  foreach kind {setup hold output tree_min tree_max} {
    set model [expr {[dict exists $rows $group "$kind model"] ? [format %.1f [dict get $rows $group "$kind model"]] : "-"}]
    set flat [expr {[dict exists $rows $group "$kind flat"] ? [format %.1f [dict get $rows $group "$kind flat"]] : "-"}]
    if {$model ne "-" || $flat ne "-"} {
      lappend parts "[dict get $labels $kind] $model / $flat"
    }
  }
  set text "[join $parts ", "] ps (model / flat)"
  if {[dict exists $rows $group "early flat"]} {
    append text [format ", early clock-to-output %.1f ps (flat)" [dict get $rows $group "early flat"]]
  }
  if {[dict exists $rows $group "arrival min"]} {
    append text [format ", clock at the port registers %.1f to %.1f ps" [dict get $rows $group "arrival min"] [dict get $rows $group "arrival max"]]
  }
  if {[dict exists $rows $group worst]} {
    lassign [dict get $rows $group worst] difference limit label
    append text [format ", largest difference %.1f ps (limit %.1f) at %s" $difference $limit $label]
  }
  set verdict [expr {[dict exists $faults $group] ? "FAIL" : "PASS"}]
  if {[dict exists $rows $group tree] && ![dict exists $rows $group worst] && $verdict eq "PASS"} {
    set verdict INFO
    append text ", not judged"
  }
  lappend lines "$verdict $corner $base ($clock) $text"
  if {[dict exists $faults $group]} {
    foreach fault [dict get $faults $group] {
      lappend lines "  $fault"
    }
  }
}
set quiet {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk VDD VSS}} continue
  set timed 0
  foreach key [concat [dict keys $flat_figures] [dict keys $figures]] {
    if {[lindex $key 0] eq $name} {
      set timed 1
      break
    }
  }
  if {!$timed} {
    lappend quiet $name
  }
}
if {[llength $quiet]} {
  lappend lines "NONE $corner [join $quiet " "]: no arc in the model and no timed path"
}
set failed [dict size $faults]
if {$compared == 0} {
  lappend lines "FAIL $corner no arc compared"
  set failed 1
}
lappend lines [format "TIMING MODEL %s %s: %d arcs compared, %d of %d groups outside %.0f ps or %.0f%%" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner $compared [dict size $faults] [dict size $rows] $limit_ps [expr {100 * $limit_share}]]
set channel [open $::env(MODEL_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
