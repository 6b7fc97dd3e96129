source flow/settings.tcl
yosys -import

set rtl_files $::env(RTL_FILES)
set netlist $build_dir/1_synth.v
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/lib

# LIBRARIES
# ABC reads plain Liberty only, so the kit's compressed files are expanded.
set liberty_files {}
foreach file [corner_libs $synth_corner] {
  set plain $build_dir/lib/[file tail $file]
  if {[file extension $file] eq ".gz"} {
    set plain [file rootname $plain]
    exec gzip -dc $file > $plain
  } else {
    file copy -force $file $plain
  }
  lappend liberty_files $plain
}
set flop_liberty [lsearch -inline -glob $liberty_files "*SEQ_[dict get $vt_names $synth_flop_lib_vt]_*"]

read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files {*}$macro_libs

# ELABORATION
# The clock gate wrapper holds a behavioural latch for simulation; it stays a
# black box here and is mapped onto the kit cell below.
set slang_args [list -D SYNTHESIS --top $design_name --ignore-assertions]
lappend slang_args --blackboxed-module henc_clock_gate
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# HIST's distance counters are an array of flops. The coarse memory passes
# would merge its entries into wide words and rename the flops, so the array is
# mapped here, one word an entry.
yosys proc
select -assert-count 2 m:u_hist.u_distance*.distance_q
memory -nowiden m:u_hist.u_distance*.distance_q
select -assert-none m:u_hist.u_distance*.distance_q

# COARSE
synth -top $design_name -flatten -booth -arith_tree -run :fine
opt_clean -purge

# Synchronizer flops stay as written: no merging with equal flops elsewhere.
select -set sync_flops w:*sync* %ci1 {t:$*dff*} %i
setattr -set keep 1 @sync_flops

# FINE
synth -top $design_name -run fine:check -noabc -extra-map +/choices/kogge-stone.v
techmap -map $clock_gate_map
select -assert-none t:henc_clock_gate

# Registers keep their RTL names, so equivalence proofs pair them at once.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# LOGIC
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $synth_driver_cell"
puts $constraint "set_load $synth_load_ff"
close $constraint

set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
setundef -zero
abc -D $synth_clock_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# CLEAN UP
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# REPORTS
foreach file $macro_libs {
  lappend liberty_args -liberty $file
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Vt mix from the written netlist; the product allows at most 35% SLVT cells.
set text [read [set channel [open $netlist]]]
close $channel
set cell_count [regexp -all -line {^\s*\S+_ASAP7_75t_(?:L|R|SL)\s} $text]
set slvt_count [regexp -all -line {^\s*\S+_ASAP7_75t_SL\s} $text]
set share [expr {double($slvt_count) / $cell_count}]
set summary [format "cells %d slvt %d share %.3f" $cell_count $slvt_count $share]
puts "VT MIX $summary"
set channel [open $report_dir/synth_vt.txt w]
puts $channel $summary
close $channel
if {$share > $slvt_share_max} {
  error "SLVT share [format %.3f $share] exceeds $slvt_share_max"
}
