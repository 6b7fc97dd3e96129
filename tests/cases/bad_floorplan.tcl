source flow/settings.tcl
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog tests/cases/bad_floorplan.v
link_design bad_floorplan

set block [ord::get_db_block]
initialize_floorplan -site $site_name -die_area {0 0 64.8 64.8} -core_area {2.16 2.16 62.64 62.64}
source $platform_dir/openRoad/make_tracks.tcl

# FAULTS
# Macro turned by 90 degrees and off the row grid
place_macro -macro_name u_bad -location {20.1 20.1} -orientation R90
# Token pin on the east edge
place_pin -pin_name tok_valid -layer M4 -location {64.8 30.0} -pin_size {0.1 0.048}
place_pin -pin_name out_valid -layer M4 -location {64.8 40.0} -pin_size {0.1 0.048}
# Cell inside the macro halo
set cell [$block findInst u_near]
$cell setLocation [expr {int(19.0 * 1000)}] [expr {int(19.0 * 1000)}]
$cell setPlacementStatus PLACED
# Supply shapes: an M5 strap and an M6 piece on a reserved track, and no
# reserved-track obstructions at all
set net [odb::dbNet_create $block VDD]
$net setSpecial
$net setSigType POWER
set wire [odb::dbSWire_create $net ROUTED]
set m6 [[ord::get_db_tech] findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count step
set track [expr {$origin + $reserved_phase * $step + 40 * $reserved_every * $step}]
odb::dbSBox_create $wire $m6 10000 [expr {$track - 16}] 11000 [expr {$track + 16}] STRIPE
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M5] 5000 5000 5024 15000 STRIPE

# Grid: two M2 rails under one M9 strap, and one straight stack that lands
# on a reserved M7 track. The second rail has no stack, and the macro supply
# pins are on the nets without any stack.
set tech [ord::get_db_tech]
set via_by_bottom {}
foreach via [$tech getVias] {
  dict set via_by_bottom [[$via getBottomLayer] getName] $via
}
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set stack_x [expr {$origin + ($reserved_phase + 120 * $reserved_every) * $step}]
set rail_y 40500
odb::dbSBox_create $wire [$tech findLayer M9] [expr {$stack_x - 800}] 3000 [expr {$stack_x + 800}] 60000 STRIPE
foreach y [list $rail_y [expr {$rail_y + 2700}]] {
  odb::dbSBox_create $wire [$tech findLayer M2] 3000 [expr {$y - 9}] 60000 [expr {$y + 9}] FOLLOWPIN
}
foreach lower {M2 M3 M4 M5 M6 M7 M8} {
  odb::dbSBox_create $wire [dict get $via_by_bottom $lower] $stack_x $rail_y STRIPE
}
set ground [odb::dbNet_create $block VSS]
$ground setSpecial
$ground setSigType GROUND
[[$block findInst u_bad] findITerm VDD] connect $net
[[$block findInst u_bad] findITerm VSS] connect $ground

file mkdir $build_dir/tests
# An outline other than the frozen one
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization 0.52

write_db $build_dir/tests/bad_floorplan.odb
