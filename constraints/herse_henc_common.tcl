# DRIVERS AND LOADS
# The block's timing model is written without input drivers, since the model
# writer would count a driver into every arc.
if {![info exists ::model_without_drivers] || !$::model_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# TOKEN PORT
set token_inputs [get_ports {tok_valid tok_data[*]}]
set_input_delay {*}$core_outside -max 720 $token_inputs
set_input_delay {*}$core_outside -min 0 $token_inputs
set_output_delay {*}$core_outside -max 720 [get_ports tok_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tok_ready]

# OUTPUT STREAM
set_input_delay {*}$core_outside -max 500 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_last out_keep[*]}]
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
# scan_en drives the scan flops and clock gates of both clocks, so it has the
# same budget against ring_clk.
set_input_delay {*}$ring_outside -max $core_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
# scan_en against the other clock is a crossing like the ones below, but its
# bound starts after the scan budget: one core cycle after it.
set scan_crossing [expr {$core_scan_delay + 1110}]
set_max_delay $scan_crossing -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay $scan_crossing -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously into two-flop reset synchronizers. The
# zero input delays only tie them to their clocks; the bounds below keep each
# assertion within one core cycle of the pin.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# rst_n asserts asynchronously into the core reset synchronizer.
set_max_delay 1110 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n asserts asynchronously into the ring reset synchronizer.
set_max_delay 1110 -ignore_clock_latency -from [get_ports ring_rst_n]
# Reset assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# Core to ring: acknowledges and status pass two-flop synchronizers, and the
# status word is held while its request is pending. One core cycle bounds them.
set_max_delay 1110 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: requests and the held settings word, bounded the same way.
set_max_delay 1110 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so core to ring paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so ring to core paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64 */fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
