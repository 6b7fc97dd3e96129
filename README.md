# Herse-HENC

Herse-HENC is the block-splitting Deflate Huffman encoder of a storage compression
accelerator. It takes one LZ77 token a cycle, cuts the stream into 2,048-token groups,
chooses block boundaries at 256-token window edges by a cost estimate, builds a dynamic
Huffman code for every block and sends a raw Deflate stream (RFC 1951) on a 64-bit
valid/ready port. The level `herse_henc` is closed flat in ASAP7 at 900 MHz with nine SRAM
macros, under three manufacturability rules (clock trunks on M5/M6 at double spacing, padding
on clock gates and cells with five or more signal pins, every fourth M6/M7 track reserved).

![Routed layout](doc/images/routed.png)

The design is **not signed off**. The table gives the last database that went through a full
sign-off run: the candidate built by `make final` at commit `d0239c6` (RTL of `755126d`),
with the second full `signoff run` on it at commit `d0239c6` (runs/signoff.csv,
runs/route_release.rst) and the project's own checks on the same database.

Since then the RTL and the flow have changed, and no full sign-off run has been made on
their database yet:
- RTL (`fd1e344`): the header builder stores one rank step instead of four `key_symbol`
  indices, so no RTL register holds a constant or a copy that synthesis drops. Sign-off's
  `rtl` passes (7 of 7) on the new synthesized netlist (`signoff run --only rtl`, 726 s);
  bench, coverage and mutants pass with the same six survivors.
- Flow (`9e9d52f` to the head): routability-driven placement at a congestion target of
  0.75 and signals on M2 to M6 (M7 left to the chip), for the clock pin slew in PACK's
  distance tables and the M7 trunk jogs (runs/clock_leaf_slew.rst). A leaf clock rule of
  double width was tried with them and switched off again: it breaks the kit's rect-only
  rule (361 of 763 router markers after six iterations). The head's database was routed
  at the end of the stop (0 violations) but is not signed off, and its clock pin slew is
  worse than the candidate's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off run | `signoff run signoff/herse_henc.toml` in full | SIGNOFF FAIL: 27 checks pass; rtl fails; clocks open (pending) | build/signoff/herse_henc, runs/signoff.csv |
| Core clock, setup by mode and corner | 1.11 ns, slack >= 0 | met in every session; worst +4.6 ps (func, SS) | sign-off `slack` (39 of 39) |
| Hold by mode and corner | slack >= 0 | met; worst +3.0 ps (FF) | sign-off `slack` |
| Clocks | propagated, clock pin slew at most 60 ps at TT, port registers near the mean | 14 of 16: 9 flop clock pins of one PACK gate's leaf at up to 70.9 ps at TT (pending) | sign-off `clocks` |
| Slew and load | Liberty and SDC limits | pass (13 of 13) | sign-off `electrical` |
| Throughput | one group per 2,500 cycles | 2,480 cycles (mean of two periods); largest single period 2,830 | sign-off `goals`, bench `test=workload` |
| Cost lanes | 8 to 16 | 16 | specification, Cycle model |
| Cells | about 50,000 planned | 71,133 synthesized, 75,356 placed, 85,380 routed | runs/route_release.rst |
| SLVT share | <= 35% of cells | 4.2% of logic cells | own check `check-targets` |
| Outline (frozen) | height/width 1.0 to 1.25, 52% start at freeze | core 202.34 x 234.63 um, die 206.66 x 238.95 um = 49,381.4 um2; this netlist starts at 53.5% | sign-off `goals`, own check `check-targets` |
| Reserved tracks | no shape on every fourth M6/M7 track | 0 of 275,075 shapes | own check `check-manufacturing` |
| Padding | one site each side of listed cells | 0 of 23,041 unpadded | own check `check-manufacturing` |
| Clock trunks | M5/M6 only, double spacing | 159 pieces off M5/M6 and 36 M7 shapes beside reserved tracks (pending) | own check `check-manufacturing` |
| Routing | no violation | pass (6 of 6) | sign-off `routing` |
| DRC | kit deck, no class beyond a stock block's | pass (3 of 3, 101 windows) | sign-off `drc` |
| LVS | every pin on its net | pass (7 of 7) | sign-off `lvs` |
| Static IR drop | <= 2% per rail | VDD 1.83%, VSS 1.18% | sign-off `ir`; own estimate `make grid-drop` VDD 1.84%, VSS 1.69% |
| Power | reported | 71.5 mW at the workload (TT) | sign-off `power` |
| Grid, placement, macros, structure, crossings, equivalence, parasitics, corners, SDC | pass | pass | sign-off |
| RTL against the final netlist | match | fails: 30 `less` registers of the header builder pair through four `key_symbol` flops that synthesis drops (pending) | sign-off `rtl` |
| Gate-level simulation | bench passes on both netlists | pass (22 of 22) | sign-off `gatesim` |
| Bench | every run passes | 15 of 15 | sign-off `bench` |
| Coverage | >= 90% lines and branches | pass | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | pass, same six survivors as before | sign-off `mutants` |
| Scan shift | every chain | 16 of 16 chains (809 or 810 flops on `clk`, 325 on `ring_clk`) | own check `scan-check` |
| Four-state after reset | no control output unknown | pass (1,616 core cycles) | own check `four-state` |
| Timing model | within 3 ps or 2% of flat timing | 418 arcs at SS, TT and FF, 0 of 21 groups outside | own check `model-check` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; LEF and Liberty equal the committed ones | `make views`, `views/`, sign-off `rebuilt` |

## Closed and open

Closed: specification, interface note and design review; reference model and vectors; full
RTL of every unit with all nine macros, frozen, with the code builder change for throughput
and the four-state resets; the self-checking bench; constraints by mode; the flow from
synthesis to GDS with the frozen outline, scan chains stitched by placement, a power grid
with via stacks on every rail and macro pin shape, clock trees, routing, a threshold patch on
the routed database, fill, GDS; hand-off views with a checked timing model; `make signoff`;
the project's checks with their planted bad cases; integration notes (doc/integration.rst).

Open (each in `signoff/pending` or listed here):
- The RTL comparison on the candidate: synthesis dropped four `key_symbol` flops of the
  header builder, so 30 `less` registers could not be paired. Fixed in the RTL (`fd1e344`,
  see above); the check passes on the new synthesized netlist, not yet on a routed one.
- Clock trunks: 159 trunk wire pieces off M5/M6 and 36 trunk shapes on M7 beside reserved
  tracks on the candidate. The detailed router leaves the layer range in crowded places. A
  trunk pass ahead of the signal pass (`make trunk_route`) reached 47 pieces and 0 spacing
  faults on a test database but is not in the flow (runs/trunk_pass.rst). The head closes
  M7 to the block's routing: on its routed database (not signed off) the trunk spacing
  faults fell to 0 and the pieces off M5/M6 stand at 189 (M4 and M3 jogs).
- Clock pin slew: 9 flop clock pins of PACK distance-table leaves at up to 70.9 ps against
  60 ps at TT on the candidate. The leaves detour round the most crowded area of the block,
  where 58 of PACK's 60 distance-table gates and 164 clock buffers sat at 80 to 88%
  utilization. Layer adjustments by layer (25 pins over, worst 125.8 ps) and clock gates
  moved to their registers (27 pins over, worst 85.2 ps) made it worse; wide leaves break
  the rect-only rule; the spread placement alone, routed at the end of the stop, was worse
  too (60 pins over, worst 133.3 ps at TT). Three attempts have missed; the candidate's
  figure is the best (runs/clock_leaf_slew.rst).
- The buffer patch on the routed database (`make eco-buffers`) is written but left four
  checker faults on a rerouted net in its only run (runs/eco_buffers.rst); the release
  database uses the threshold patch.
- The static drop estimate misses the 1.5% aim on both rails (VDD 1.84%, VSS 1.69%), inside
  the 2% limit.
- Release 1.0 (`signoff run --release`, tag `v1.0`) waits for a signed-off database;
  doc/release.rst gives the figures of the current candidate.

## Building and testing

The test command is `make ci`: model tests and the vector check, `signoff run` of lock,
design, bench, coverage and mutants, the flow through global placement with its constraint,
macro and supply checks, `signoff run --early` on the placed database, and the floorplan
check with its planted bad case. `.ci/run` installs what it needs and runs it.

`make final` builds synthesis through fill into `build/flow/`; each stage reruns only when
the content of its inputs changes. `make views` writes the GDS, LEF abstract, Liberty of each
corner (one corner a session, from constraints without input drivers), netlist, SPEF and SDC;
`make publish-views` copies the LEF, Liberty and SDC into `views/`, which sign-off compares
with the ones just built. `make signoff` rebuilds every result from a clean checkout and runs
the project's own checks (`check-manufacturing`, `check-targets`, `check-floorplan`,
`scan-check`, `four-state`, each with a `-bad` target that shows it fails on a damaged input)
and the sign-off command. `make model-check` compares the Liberty models with flat timing of
the routed netlist, and `make grid-drop` estimates the static drop on the placed database.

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
