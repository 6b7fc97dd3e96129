source flow/load.tcl

# FRESH RULE CHECK OF THE LEAVES' AREA
# The router's own check in the leaf route stage runs on its memory of the
# pass; this one reads the written database, as sign-off does. It runs on the
# stage's input (6_2_route) and then on its output (6_2_leaf), over the box of
# reports/leaf_box.txt. The output must have no more violations of any type
# than the input there.
set stage $::env(LEAF_CHECK_STAGE)
read_checkpoint $build_dir/$stage.odb
set block [ord::get_db_block]

set channel [open $build_dir/reports/leaf_box.txt r]
set box [string trim [read $channel]]
close $channel
if {$box eq "none"} {
  puts "LEAF CHECK $stage: no leaf was routed again, nothing to check"
  exit
}
if {[llength $box] != 4} {
  error "unreadable box in reports/leaf_box.txt: $box"
}

proc violation_types {file} {
  set channel [open $file r]
  set counts {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      dict incr counts $type
    }
  }
  close $channel
  return $counts
}

set report $build_dir/reports/leaf_check_$stage.rpt
file delete $report
drt::check_drc -box $box -output_file $report
if {![file exists $report]} {
  error "the rule check wrote no report"
}
set counts [violation_types $report]
set total 0
dict for {type count} $counts {
  incr total $count
}
puts "LEAF CHECK $stage: $total violations in the leaves' area ([join [lmap {type count} $counts {format "%s %d" $type $count}] {, }])"

if {$stage eq "6_2_leaf"} {
  set before [violation_types $build_dir/reports/leaf_check_6_2_route.rpt]
  set worse {}
  dict for {type count} $counts {
    set was [expr {[dict exists $before $type] ? [dict get $before $type] : 0}]
    if {$count > $was} {
      lappend worse "$type $was to $count"
    }
  }
  if {[llength $worse]} {
    error "the leaf route stage added violations: [join $worse {, }]"
  }
  puts "LEAF CHECK PASS: no violation type rose"
}
