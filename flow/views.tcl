source flow/settings.tcl
set_thread_count $thread_count
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# KIT
# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too.
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner [expr {[string match lib_* $view] ? [string range $view 4 end] : "ss"}]
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb

switch -glob $view {
  netlist {
    # Fill and tap cells carry no logic and stay out of the netlist.
    set physical_masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_masters [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_masters $view_dir/$design_name.v
  }
  sdc_* {
    # The mode's constraints with the tree's reference pins resolved
    set mode [string range $view 4 end]
    set ::clock_tree_built 1
    read_spef $build_dir/6_final.spef
    read_sdc constraints/${design_name}_$mode.sdc
    write_sdc $view_dir/${design_name}_$mode.sdc
  }
  lib_* {
    # write_timing_model counts a port's driving cell into every arc, so the
    # model is written from the constraints without input drivers.
    set ::model_without_drivers 1
    set ::clock_tree_built 1
    read_spef $build_dir/6_final.spef
    read_sdc constraints/${design_name}_func.sdc
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
  }
  lef {
    source flow/abstract.tcl
  }
  default {
    error "unknown view $view"
  }
}
