source flow/load.tcl
source flow/clock_nets.tcl

# The routed database by default, the patched one for the check after it
set stage 6_2_leaf
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
set report [dict get {6_2_leaf route_extracted 6_2_eco eco 6_2_eco_buffers eco_buffers} $stage]
read_checkpoint $build_dir/$stage.odb
set_thread_count $eco_threads

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and only its SPEF is kept.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef

# EXTRACTED TIMING
read_flow_constraints 1 0
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$stage.spef
}
report_stage $report
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "EXTRACTED %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# OPEN NETS
# A driver whose net gets no parasitics, or whose parasitics reach only some
# of its loads, has a net that its wire leaves open. Drivers without a load
# are listed too, so the patched database is held to the routed one's list.
proc unannotated_drivers {file} {
  set channel [open $file r]
  set entries {}
  set driver ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      lappend entries $driver
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      lappend entries "$driver $load"
    }
  }
  close $channel
  return [lsort -unique $entries]
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set channel [open $build_dir/reports/${report}_annotation.txt w]
puts -nonewline $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no annotation report for $stage"
}
puts "EXTRACTED $stage $unannotated drivers without parasitics, $partial with some loads unreached"
if {$stage ne "6_2_leaf"} {
  set reference $build_dir/reports/route_extracted_annotation.txt
  if {![file exists $reference]} {
    error "no annotation report of the routed database to compare with"
  }
  set known [unannotated_drivers $reference]
  set opens {}
  foreach entry [unannotated_drivers $build_dir/reports/${report}_annotation.txt] {
    if {$entry ni $known} {
      lappend opens $entry
    }
  }
  if {[llength $opens]} {
    error "[llength $opens] drivers or loads left open by the patch: [lrange $opens 0 19]"
  }
}
