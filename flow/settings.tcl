# COMMON
set design_name herse_henc
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Vt flavours by library tag; the first gives the flops and clock buffers
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set slvt_share_max 0.35

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_masters {fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Liberty by corner: ss for setup (WC, 0.63 V, 100 C), ff for hold (BC)
proc corner_libs {corner} {
  global platform_dir vt_tags vt_names
  set kit_corner [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of every step: tiny drives, the Q flop without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set port_buffer_cell BUFx4_ASAP7_75t_L


# SYNTHESIS
set synth_corner ss
set synth_clock_ps 1110
set synth_driver_cell BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set synth_flop_lib_vt L
set clock_gate_map flow/clock_gate_map.v
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
set core_utilization 0.52
# Frozen outline (um): the core that 0.52 gives for the frozen RTL's
# synthesized cells (8,964.8 um2) and the nine macros (15,730.7 um2).
set frozen_core {202.34 234.63}
set aspect_ratio 1.16
set aspect_min 1.0
set aspect_max 1.25
set core_margin 2.16
set site_name asap7sc7p5t
set macro_halo 2.0
set token_channel 7.0
set prefix_channel 40.0
set macro_gap 15.0
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 0.192
set stream_band 50.0
# Macro rails sit on a 768 nm period, three reserved-track periods: the
# macro's origin is chosen so that its rails fall between reserved tracks.
set reserved_layers {M6 M7}
set reserved_every 4
set reserved_phase 0

# POWER GRID
# Sizes from the drop budget in the specification (Sizes and margins). Pitches
# are multiples of the 256 nm reserved-track period.
set supply_pin_layer M9
set supply_strap_layers {M8 M9}
set strap_width 1.6
set strap_pitch_m9 7.68
# This offset gives every macro, H0 and H1 the narrowest, at least two via
# columns of each net clear of its pin edge.
set strap_offset_m9 3.328
set strap_pitch_m8 10.24
set strap_offset_m8 2.048
# Via columns under each M9 strap, this many reserved-track periods apart
set rail_via_periods 2
# M8 landing pad of a stack that rises to M9 (um): 0.14 x 0.064 meets M8's
# minimum area, width and feature length. Its 1.04 um from every M8 strap
# covers the 1 um spacing to a wide strap; pads nearer than the merge
# distance are shared.
set m8_pad_length 0.14
set m8_pad_width 0.064
set m8_pad_clearance 1.04
set m8_pad_merge 0.2
# Longest M7 piece from a stack to its pad (um)
set m7_piece_max 2.0
# Keeps macro stacks off the signal pins' access at the pin edge (um)
set macro_pin_keepout 2.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set via_cut_pitch_m8_m9 0.114
# Static drop estimate: TT at 0.7 V, the sign-off power of the routed block
# with the requirements' SRAM figures (mW)
set ir_supply_volts 0.7
set ir_total_mw 70.2
set ir_macro_mw {fakeram7_2048x39 3.0 fakeram7_256x256 5.0 fakeram_256x128 3.0 fakeram_256x64 2.0 fakeregfile_128x64 2.0}
set ir_drop_limit_pct 2.0
set ir_drop_budget_pct 1.5

# SCAN
set scan_chain_count 16
set ring_chain 15
set flop_to_scan {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PLACEMENT
# The scan enable is left free in the flow so that shift paths get hold
# repair; the test mode stays at its functional value.
set flow_free_ports {scan_en}
set place_density 0.62
# Estimated routing congestion above which the placer widens cells (its
# default is 1.01)
set place_routability_target 0.75
set place_timing_driven 1
set padding_sites 1
set padding_min_signal_pins 5

# REPAIR
set setup_margin_ps 0
set hold_margin_ps 10
set repair_max_utilization 80
set wns_target_ps -55
# Slew and capacitance are repaired this far inside their limits (percent):
# the routed wires put one placement buffer's input 8 ps over the slew limit.
set slew_margin_pct 10
set cap_margin_pct 10
# Input ports are held this much below their budget's minimum delay in the
# flow only (ps), by clock: the routed wires took 16 ps of hold from the scan
# input path that the estimates had passed, and the delay belongs at the port.
# scan_en has a budget against each clock.
set port_hold_margin_ps 20
set port_hold_inputs {
  clk {tok_valid tok_data[*] out_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
  ring_clk {ring_in ring_shift ring_capture ring_update scan_in[15] scan_en}
}

# CLOCK TREE
# Trunks from the root to the last buffer level route on M5 and M6 at double
# spacing; the clock tree stage applies them.
set clock_trunk_layers {M5 M6}
set clock_trunk_spacing 2
# Pin windows of the trunk pass and the trunk repair (not in the flow); the
# manufacturability check derives its landing lengths from the kit
set clock_pin_access_um 0.5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
# Width factors of the leaf clock nets by layer (none: the default width)
set clock_leaf_width {}
# Clock-pin slew is held at the slow corner to the typical corner's limit.
set clock_slew_max_ps 60
set port_skew_max_ps 30
set port_budget_ports {tok_* out_* ring_in ring_out ring_shift ring_capture ring_update scan_in* scan_out*}

# CLOCK GATES
# Clock gate masters, smallest drive first. A gate drives its registers
# directly when one of them gives at most the target slew (ps) at their clock
# pins at SS on placement estimates, with the input slew of a leaf buffer.
set clock_gate_masters {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set clock_gate_slew_target_ps 56
set clock_gate_input_slew_ps 30

# ROUTING
set min_routing_layer M2
# M7 is left out: signals used 0.03% of it, and the detailed router's M7
# jogs on clock trunks were the only trunk shapes beside reserved tracks
# (36 of them); the chip routes over the block there.
set max_routing_layer M6
# Share of each layer's tracks that global routing leaves to the detailed router
set routing_adjustment 0.25
# Buffers that repair puts on a long wire over a macro may lie further from a
# row than the legalizer's default reach (um).
set repair_displacement_um 60
set congestion_iterations 50
set route_threads 8
# Plain fillers only: decap cells carry M1 that can break spacing to routed wires.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# LEAF ROUTE
# A leaf clock net is routed again inside the box of its pins when its wire
# is longer than this many times the rectilinear spanning tree of its pins
# and longer than the minimum (um); its guides then cover the box, widened by
# the margin (um), on these layers. No trunk is held while it routes (reach
# 0 um): held as special nets, the trunks near the leaves got corner and
# end-of-line spacing faults that the router did not see. The router's
# iterations are capped in each pass (a clean patch took 3 to 4), a pass
# follows for rule faults that the router did not count, and a failed
# attempt is followed by a new one in a new session, at most this many in
# all. The leaves' area is checked afresh after the stage.
set leaf_detour_ratio 2.0
set leaf_detour_min_um 40
set leaf_guide_layers {M2 M3 M4 M5}
set leaf_guide_margin_um 2
set leaf_trunk_reach_um 0
set leaf_route_end_iter 12
set leaf_route_retries 1
set leaf_route_attempts 4

# TRUNK PASS
# M2 to M4 stay open this far around the trunk pins (um), room for the via
# stacks well inside the clock tree's pin access reach; nets that stray below
# M5 are routed again, at most this many rounds in all.
set trunk_pin_window_um 0.15
set trunk_rounds 4

# TRUNK REPAIR
# Not part of the flow (make trunk-repair, runs/trunk_repair.rst). Trunk nets
# with wire below M5 beyond the pin access reach are routed again while the
# free track intervals of these layers round their guides (widened by the
# region margin, um) are blocked, except for windows of this margin (um) at
# their pins, with an end margin (um) to the shapes on the track and the next
# tracks; at most this many rounds, and routing passes after the first in
# each round.
set trunk_repair_layers {M4}
set trunk_repair_region_um 1.0
set trunk_repair_window_um 0.25
set trunk_repair_end_um 0.08
set trunk_repair_rounds 1
set trunk_repair_retries 2

# PATCH
# Threshold swaps on the routed database (ps): setup and hold margins on the
# extracted wires, and the setup slack a cell must keep to be slowed. The
# setup margin is the block's own: swaps keep every wire, and the extracted
# slack equals sign-off's to 0.1 ps, so the margin left is for the chip's
# flat timing and its variation.
set eco_setup_margin_ps 10
set eco_hold_margin_ps 3
set eco_setup_guard_ps 15
set eco_passes 8

# BUFFER PATCH
# Buffers after the swaps: the hold margin of the buffer repair (ps), the
# setup margin of its sizing (ps; kept at 0, since a resized cell's nets are
# routed again, and the threshold swaps give the setup margin), the slew and
# capacitance margins (percent) and the utilization it may reach
set eco_buffer_hold_margin_ps 7
set eco_buffer_setup_margin_ps 0
set eco_slew_margin_pct 10
set eco_cap_margin_pct 10
set eco_max_utilization 80
# A delay cell goes in front of each endpoint that the hold repair leaves,
# where the endpoint's setup slack (ps) covers the cell at the slow corner.
set eco_delay_cell HB2xp67_ASAP7_75t_R
set eco_delay_setup_guard_ps 60
# Passes after the first in a session, for nets with rule faults that the
# router did not count; sessions of the patch (a pin without access, or
# faults left after the passes, end a session, and the next one routes
# those nets again); and the distance (um) from a net to route within which
# a trunk is held: none, since the router does not check corner and
# end-of-line spacing against a held trunk (see the leaf route stage)
set eco_route_retries 1
set eco_route_attempts 4
set eco_trunk_reach_um 0
set eco_threads $thread_count
if {[info exists ::env(FLOW_THREADS)]} {
  set eco_threads $::env(FLOW_THREADS)
}
