# Herse-HENC

Herse-HENC is the block-splitting Deflate Huffman encoder of a storage compression
accelerator. It takes one LZ77 token a cycle, cuts the stream into 2,048-token groups,
chooses block boundaries at 256-token window edges by a cost estimate, builds a dynamic
Huffman code for every block and sends a raw Deflate stream (RFC 1951) on a 64-bit
valid/ready port. The level `herse_henc` is closed flat in ASAP7 at 900 MHz with nine SRAM
macros, under three manufacturability rules (clock trunks on M5/M6 at double spacing, padding
on clock gates and cells with five or more signal pins, every fourth M6/M7 track reserved).

![Routed layout](doc/images/routed.png)

**Sign-off: SIGNOFF PASS** (29 checks pass, 5 not applicable) on the routed database built by
`make final` with the flow of commit `db2ee2a` and the RTL of `fd1e344`, in the full `signoff
run --record` at `db2ee2a` (runs/signoff_margin.rst, runs/signoff.csv): setup +13.8 ps at SS,
hold +7.2 ps at FF. The release run (`signoff run --release`) on the same build at `621ff6c`
also gives SIGNOFF PASS (30 checks, `record` included); release 1.2 is tagged `v1.2` on
`621ff6c` (doc/release.rst). The project's own checks on the same database pass except the
manufacturability check, which fails on the clock trunks alone. Under the exact check of
`805b197` (via stack landings derived from the kit, double spacing measured on the routed
shapes) the release 1.2 wiring has 7,129 trunk pieces below M5, read on its detailed-routing
database rebuilt from a clean checkout at `a823dd6`; the former check, with a 0.5 um pin
allowance, counted 189 on the same wiring. Trunk spacing, trunk neighbours, reserved tracks
and padding are 0. That item stays pending (signoff/pending, runs/trunk_exact.rst).

The flow at the head differs from release 1.2 in its clock tree stage: clock gates now drive
their registers directly where one gate can, so the trunk nets fall from 429 to 268 and
detailed routing leaves 5,907 trunk pieces instead of 7,129 (runs/clock_gates.rst). That
database has been built through detailed routing only (flow of `eb3cc30`); it has not been
through the patches, fill or sign-off, and the figures in the table below are release 1.2's.
The release 1.2 database is rebuilt from its tag (`git checkout v1.2`, then `make signoff`).

Release 1.1 (tag `v1.1` on `bfdcbc8`, doc/release.rst) is the database before the setup margin
(flow of `bac075f`: setup +0.6 ps, hold +7.2 ps), signed off in the full run at `bac075f` and
in the release run at `bfdcbc8` (30 checks, `record` included; runs/signoff_buffers.rst).
Release 1.0 (tag `v1.0` on `7819d17`) is the earlier signed-off database without the buffer
patch (flow of `6d02c10`); a second build of it from an empty build area gave every stage's
file byte for byte equal and printed `SIGNOFF PASS herse_henc: 30 passed`
(runs/signoff_pass.rst). `make signoff` exits 1 on the open manufacturability check, as it must
while that item is open.

What changed since release 1.0 (`7819d17`):
- The threshold patch gives a setup margin of 10 ps at SS and runs its setup passes again
  after its hold swaps (`db2ee2a`, after release 1.1): setup +13.8 ps at sign-off, was +0.6 ps.
- The buffer patch is a stage of `make final` (`make buffers`, `bac075f`): after the threshold
  swaps it adds buffers for the last hold and slew misses on the routed database and routes
  the changed nets again. Hold at FF rose from +0.5 ps to +7.2 ps (36 buffers, 72 nets);
  setup stayed +0.6 ps (release 1.1).

What changed between the candidate of `d0239c6` (SIGNOFF FAIL with rtl failing and clocks
open) and release 1.0:
- RTL (`fd1e344`): the header builder stores one rank step instead of four `key_symbol`
  indices, so no register holds a constant or a copy that synthesis drops; `rtl` passes.
- Leaf route stage (`dd4a6ad`, `6d02c10`): leaf clock nets that the router took round the
  crowded PACK distance tables (66 nets, 5,323 um of wire) are routed again inside the box of
  their pins on M2 to M5 (2,834 um); the worst flop clock pin slew at TT fell from 133.3 ps
  to 33.8 ps (runs/clock_leaf_slew.rst). A fresh rule check of the leaves' area guards it.
- Placement with the routability target 0.75, and signals on M2 to M6 (M7 left to the chip):
  global routing clears in 11 rounds, and the trunk spacing faults on M7 are gone.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off run | `signoff run signoff/herse_henc.toml` in full | SIGNOFF PASS: 29 checks pass, 5 not applicable | runs/signoff_margin.rst, runs/signoff.csv |
| Core clock, setup by mode and corner | 1.11 ns, slack >= 0 | met in every session; worst +13.8 ps (func, SS) | sign-off `slack` (39 of 39) |
| Hold by mode and corner | slack >= 0 | met; worst +7.2 ps (FF), +13.5 ps (TT) | sign-off `slack` |
| Clocks | propagated, clock pin slew at most 60 ps at TT, port registers near the mean | 16 of 16; worst flop clock pin slew 33.8 ps at TT; port-register skew 44.0 ps against 55.5 ps (func, SS) | sign-off `clocks` |
| Slew and load | Liberty and SDC limits | pass (13 of 13); worst data slew 287.8 ps against 320 ps (SS) | sign-off `electrical` |
| Throughput | one group per 2,500 cycles | 2,553 cycles a group (mean of two periods), set by a one-window first block of 257 symbols ahead of one of 286; missed (pending) | sign-off `goals`, bench `test=workload` |
| Cost lanes | 8 to 16 | 16 | specification, Cycle model |
| Cells | about 50,000 planned | 71,261 synthesized, 75,516 placed before the clock tree, 85,187 routed (with taps); 80,565 in sign-off's count | runs/signoff_margin.rst |
| SLVT share | <= 35% of cells | 4.4% of 80,565 cells | own check `check-targets` |
| Outline (frozen) | height/width 1.0 to 1.25, 52% start at freeze | core 202.34 x 234.63 um, die 206.66 x 238.95 um = 49,381.4 um2; this netlist starts at 53.5%, routed 57.8% | sign-off `goals`, own check `check-targets` |
| Reserved tracks | no shape on every fourth M6/M7 track | 0 of 274,551 shapes | own check `check-manufacturing` |
| Padding | one site each side of listed cells | 0 of 22,779 unpadded | own check `check-manufacturing` |
| Clock trunks | M5/M6 only, double spacing | 7,129 pieces below M5 outside the pin stacks under the exact check (189 under the former 0.5 um allowance); 0 spacing faults to other nets and reserved tracks (pending) | own check `check-manufacturing`, runs/trunk_exact.rst (detailed-routing database of a rebuild) |
| Routing | no violation | pass (6 of 6) | sign-off `routing` |
| DRC | kit deck, no class beyond a stock block's | pass (3 of 3, 101 windows) | sign-off `drc` |
| LVS | every pin on its net | pass (7 of 7) | sign-off `lvs` |
| Static IR drop | <= 2% per rail | VDD 1.83%, VSS 1.20% | sign-off `ir`; own estimate `make grid-drop` on the candidate of `d0239c6` VDD 1.84%, VSS 1.69% |
| Power | reported | 71.6 mW at the workload (TT), 54.9 mW of it in the macros | sign-off `power` |
| Grid, placement, macros, structure, crossings, equivalence, parasitics, corners, SDC | pass | pass | sign-off |
| RTL against the final netlist | match | pass (7 of 7) | sign-off `rtl` |
| Gate-level simulation | bench passes on both netlists | pass (22 of 22) | sign-off `gatesim` |
| Bench | every run passes | 15 of 15 | sign-off `bench` |
| Coverage | >= 90% lines and branches | pass | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | pass: 26 of 30 and 18 of 20 caught, same six survivors as before | sign-off `mutants` |
| Scan shift | every chain | 16 of 16 chains (809 or 810 flops on `clk`, 325 on `ring_clk`) | own check `scan-check` |
| Four-state after reset | no control output unknown | pass (1,616 core cycles) | own check `four-state` |
| Timing model | within 3 ps or 2% of flat timing | 418 arcs at SS, TT and FF, 0 of 21 groups outside; largest clock-to-output difference 7.6 ps at SS (limit 11.1) | own check `model-check` (runs/signoff_margin.rst) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; LEF and Liberty equal the committed ones | `make views`, `views/`, sign-off `rebuilt` |

## Closed and open

Closed: specification, interface note and design review; reference model and vectors; full RTL
of every unit with all nine macros, frozen, with the code builder change for throughput, the
four-state resets and the header builder's rank step; the self-checking bench; constraints by
mode; the flow from synthesis to GDS with the frozen outline, scan chains stitched by
placement, a power grid with via stacks on every rail and macro pin shape, clock trees,
routing, the leaf route stage with its fresh rule check, a threshold patch and a buffer patch
on the routed database, fill, GDS; hand-off views with a checked timing model; `make signoff`
and its SIGNOFF PASS; the project's checks with their planted bad cases; integration notes
(doc/integration.rst).

Open (each in `signoff/pending` or listed here):
- Clock trunks: under the exact check the release 1.2 wiring has 7,129 trunk pieces below M5
  outside the via stacks to the pins (M4 2,863, M3 2,110, M2 2,156), mostly pin access where
  the router leaves M5, runs on M4 and drops to the pin; the former check's 0.5 um pin
  allowance hid all but 189 (runs/trunk_exact.rst). Clock gates that drive their registers
  (head flow) bring it to 5,907 at detailed routing (runs/clock_gates.rst); that database is
  not signed off. The PACK distance tables are still above 70% bin utilization after timing
  repair (worst bin 88%). Earlier attempts, under the former count: the global layer range
  with the trunk spacing rule (101), a trunk pass ahead of the signal pass (47 on a test
  database, runs/trunk_pass.rst), M7 closed (189), a repair with the free M4 tracks blocked
  (196, runs/trunk_repair.rst).
- Margins: setup +13.8 ps at SS and hold +7.2 ps at FF on the signed-off database; the chip's
  flat timing has not been run, so how much of the hold margin it uses is not known.
- The static drop misses the 1.5% aim on VDD (1.83% at sign-off; VSS 1.20%), inside the 2%
  limit.

## Hand-off views

Built from the signed-off database into `build/flow/views/` (the LEF, Liberty and SDC are
also committed in `views/` and compared by sign-off's `rebuilt`):

| View | File | Make target |
|---|---|---|
| GDS of the filled layout | `herse_henc.gds` | `make gds` |
| Netlist, and a power-aware copy with VDD and VSS | `herse_henc.v`, `herse_henc_power.v` | `make netlist` |
| LEF abstract (pins, M9 supply pins, M6/M7 obstructions with the reserved tracks open) | `herse_henc.lef` | `make lef` |
| Timing model at SS, TT and FF, one corner a session | `herse_henc_ss.lib`, `_tt.lib`, `_ff.lib` | `make lib` |
| SPEF (the kit has one set of extraction rules) | `herse_henc.spef` | `make spef` |
| SDC by mode | `herse_henc_func.sdc`, `herse_henc_shift.sdc` | `make sdc` |
| Manufacturability report with its verdict | `herse_henc_manufacturing.txt` | `make views` |

`make views` builds them all. Integration notes: doc/integration.rst; release notes:
doc/release.rst.

## Building and testing

The test command is `make ci`: model tests and the vector check, `signoff run` of lock,
design, bench, coverage and mutants, the flow through global placement with its constraint,
macro and supply checks, `signoff run --early` on the placed database, and the floorplan
check with its planted bad case. `.ci/run` installs what it needs and runs it.

`make final` builds synthesis through fill into `build/flow/` (the leaf route stage,
`make leaf`, sits between detailed routing and the threshold patch, `make eco`, and the
buffer patch, `make buffers`, follows that); each stage reruns only when
the content of its inputs changes. `make views` writes the GDS, LEF abstract, Liberty of each
corner (one corner a session, from constraints without input drivers), netlist, SPEF and SDC;
`make publish-views` copies the LEF, Liberty and SDC into `views/`, which sign-off compares
with the ones just built. `make signoff` rebuilds every result from a clean checkout and runs
the project's own checks (`check-manufacturing`, `check-targets`, `check-floorplan`,
`scan-check`, `four-state`, each with a `-bad` target that shows it fails on a damaged input)
and the sign-off command. `make model-check` compares the Liberty models with flat timing of
the routed netlist, `make grid-drop` estimates the static drop on the placed database, and
`make clock-inventory INVENTORY_DATABASE=...` counts trunk nets, pins, stray trunk pieces,
clock buffers and utilization by 10 um bin on any stage's database.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS asap7 platform in
`$FLOW_HOME`, read in place.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface note, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` the SRAM models |
| `tb/` | self-checking bench; scan shift and four-state benches |
| `model/` | Python reference model, vector generator and cycle model |
| `tests/` | model tests and generated cases |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by stage |
| `scripts/` | checks of the project's own and build scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | hand-off views written by `make publish-views` (generated) |
| `runs/` | run table and run records |
