# Herse-HENC

Herse-HENC is the block-splitting Deflate Huffman encoder of a storage compression
accelerator. It takes one LZ77 token a cycle, cuts the stream into 2,048-token groups,
chooses block boundaries at 256-token window edges by a cost estimate, builds a dynamic
Huffman code for every block and sends a raw Deflate stream (RFC 1951) on a 64-bit
valid/ready port. The level `herse_henc` is closed flat in ASAP7 at 900 MHz with nine SRAM
macros, under three manufacturability rules (clock trunks on M5/M6 at double spacing, padding
on clock gates and cells with five or more signal pins, every fourth M6/M7 track reserved).

![Routed layout](doc/images/routed.png)

**Sign-off: SIGNOFF OPEN** (28 checks pass, 5 not applicable, `goals` open on the throughput
miss) on the routed database built by `make final` at `7704eb9`, in the full `signoff run
--record` on the same checkout (runs/ready_port.rst, runs/signoff.csv): setup +11.2 ps at SS,
hold +6.9 ps at FF, both between flops. Slack at an SRAM macro pin rests on the macros' typical
views and is an estimate (integration notes, Estimates). The throughput goal is missed: the
restored workload gives 2,553 cycles a group against 2,500, and that item is pending. This
database is therefore not a release. Release 1.2 (tag `v1.2` on `621ff6c`, SIGNOFF PASS in
its full and release runs) is the last release. It lacks the RTL mends below, and it has no
shift-mode timing behind the clock gates (doc/release.rst).

What changed since release 1.2:
- RTL (`08b8a2a`): a group's settings copy and open state date from the handshake of its first
  well-formed token, so settings or enable 0 that reach the core while that token waits in the
  skid buffer no longer change or stop the group. After a ring reset the ring copies no status
  word that the core took before the reset ended, so captures read the all-zero status up to
  ring edge 9 and the core's from edge 10 (interface note, Register ring).
- RTL (`3e4f2b0`): `tok_ready` follows the group state at the port. A group opens at the
  handshake of its first well-formed token accepted under enable 1 and closes at the handshake
  of its closing token, so `tok_ready` falls under `enable` 0 once the last group has closed,
  also while that group's tokens still wait for their token bank (bench `open_group`).
- Constraints (`08b8a2a`, `5dc070d`): the shift mode no longer holds `scan_en` at 1, which let
  no clock edge through the clock gates, so every register behind a gate and `scan_en` itself
  are now timed in shift mode (runs/release_fixes.rst).
- Bench: the runs `open_group` and the ring run's reset sweep catch the RTL faults above, and
  the workload run holds one-block groups of 286 used symbols and two-block groups up to the
  worst of the cycle model (runs/throughput.rst). The mutant draw catches 26 of 30 and 18 of
  20 (runs/mutants.rst).
- Clock tree stage: clock gates drive their registers directly where one gate can
  (runs/clock_gates.rst), and each SRAM clock buffer takes its clock from a feed buffer on the
  tree level nearest the clock mean (runs/release_fixes.rst).
- Leaf route stage (`69c4111`): a leaf clock net counts as detoured against the rectilinear
  spanning tree of its pins; on this database none is.
- Patch routing (`a15f53a`, `be05075`, `7704eb9`): a router stop on a pin without access
  point ends the session, and the make rule starts a new one with that net's wire destroyed
  up front. A rule fault that the router did not count gets a second pass over its nets and
  their 1 um neighbours. The fresh rule check holds a patch only to markers of its own nets
  and cells beyond those of the patch's input, since the bare checker reports false markers
  at its tile edges, which sign-off leaves out (runs/ready_port.rst).

Release 1.2 (tag `v1.2` on `621ff6c`) is the database of the flow of `db2ee2a` with the RTL of
`fd1e344`: SIGNOFF PASS in the full `signoff run --record` at `db2ee2a` and in the release
run at `621ff6c` (30 checks, `record` included), setup +13.8 ps at SS and hold +7.2 ps at FF,
both estimates since the hold path ends at the code table K1's write data and the macros have
typical views only. It is rebuilt from its tag (`git checkout v1.2`, then `make signoff`).
Releases 1.1 (`v1.1` on `bfdcbc8`) and 1.0 (`v1.0` on `7819d17`) are described in
doc/release.rst. `make signoff` exits 1 while the manufacturability check and the throughput
goal are open, as it must.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off run | `signoff run signoff/herse_henc.toml` in full | SIGNOFF OPEN: 28 checks pass, `goals` open on throughput (pending), 5 not applicable | runs/ready_port.rst, runs/signoff.csv |
| Core clock, setup by mode and corner | 1.11 ns, slack >= 0 | met in every session; worst +11.2 ps (func, SS, between flops); paths at SRAM pins are estimates (typical-only SRAM views) | sign-off `slack` (39 of 39) |
| Hold by mode and corner | slack >= 0 | met; worst +6.9 ps (FF), +13.9 ps (TT), both between flops; paths at SRAM pins are estimates | sign-off `slack` |
| Clocks | propagated, clock pin slew at most 60 ps at TT, port registers near the mean | 16 of 16; worst flop clock pin slew 50.5 ps at TT (a PACK distance table flop); port-register skew 27.9 ps against 55.5 ps (func, SS) | sign-off `clocks` |
| Slew and load | Liberty and SDC limits | pass (13 of 13); worst data slew 285.5 ps against 320 ps (SS) | sign-off `electrical` |
| Throughput | one group per 2,500 cycles | 2,553 cycles a group (mean of two periods), set by a one-window first block of 257 symbols ahead of one of 286; missed (pending) | sign-off `goals`, bench `test=workload` |
| Cost lanes | 8 to 16 | 16 | specification, Cycle model |
| Cells | about 50,000 planned | 71,943 synthesized, 75,970 placed before the clock tree, 85,010 routed (with taps); 80,388 in sign-off's count | runs/ready_port.rst |
| SLVT share | <= 35% of cells | 4.4% of 80,388 cells | own check `check-targets` |
| Outline (frozen) | height/width 1.0 to 1.25, 52% start at freeze | core 202.34 x 234.63 um, die 206.66 x 238.95 um = 49,381.4 um2; this netlist starts at 53.6%, routed 57.7% | sign-off `goals`, own check `check-targets` |
| Reserved tracks | no shape on every fourth M6/M7 track | 0 of 274,055 shapes | own check `check-manufacturing` |
| Padding | one site each side of listed cells | 0 of 22,914 unpadded | own check `check-manufacturing` |
| Clock trunks | M5/M6 only, double spacing | 5,775 pieces below M5 outside the pin stacks under the exact check (release 1.2: 7,129); 0 spacing faults to other nets and reserved tracks (pending) | own check `check-manufacturing`, runs/ready_port.rst |
| Routing | no violation | pass (6 of 6) | sign-off `routing` |
| DRC | kit deck, no class beyond a stock block's | pass (3 of 3; the deck ran on 101 of the die's 504 windows) | sign-off `drc` |
| LVS | every pin on its net | pass (7 of 7) | sign-off `lvs` |
| Static IR drop | <= 2% per rail | VDD 1.83%, VSS 1.17% | sign-off `ir`; own estimate `make grid-drop` on the candidate of `d0239c6` VDD 1.84%, VSS 1.69% |
| Power | reported | 71.3 mW at the workload (TT) | sign-off `power` |
| Grid, placement, macros, structure, crossings, equivalence, parasitics, corners, SDC | pass | pass | sign-off |
| RTL against the final netlist | match | pass (7 of 7) | sign-off `rtl` |
| Gate-level simulation | bench passes on both netlists | pass (24 of 24) | sign-off `gatesim` |
| Bench | every run passes | 16 of 16 | sign-off `bench` |
| Coverage | >= 90% lines and branches | 99.6% lines, 98.8% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | pass: 26 of 30 and 18 of 20 caught (runs/mutants.rst) | sign-off `mutants` |
| Scan shift | every chain | 16 of 16 chains (326 to 813 flops, 12,519 scan flops) | own check `scan-check` |
| Four-state after reset | no control output unknown | pass (1,616 core cycles) | own check `four-state` |
| Timing model | within 3 ps or 2% of flat timing | 418 arcs at SS, TT and FF, 0 of 21 groups outside; largest clock-to-output difference 7.7 ps at SS (limit 10.6) | own check `model-check` (runs/ready_port.rst) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; LEF, Liberty and SDC equal the committed ones (LEF unchanged from release 1.2) | `make views`, `views/`, sign-off `rebuilt` |

## Closed and open

Closed: specification, interface note and design review; reference model and vectors; full RTL
of every unit with all nine macros, frozen, with the code builder change for throughput, the
four-state resets and the header builder's rank step; the self-checking bench; constraints by
mode; the flow from synthesis to GDS with the frozen outline, scan chains stitched by
placement, a power grid with via stacks on every rail and macro pin shape, clock trees,
routing, the leaf route stage with its fresh rule check, a threshold patch and a buffer patch
on the routed database, fill, GDS; hand-off views with a checked timing model; `make signoff`
(SIGNOFF PASS for release 1.2, OPEN on throughput for this database); the project's checks
with their planted bad cases; integration notes (doc/integration.rst). The faults of release
1.2 in group opening, status after a ring reset and shift-mode timing are mended and tested
(runs/release_fixes.rst), and so is `tok_ready` after a short group under enable 0, laid out
and signed off as above except for the throughput goal (runs/ready_port.rst).

Open (each in `signoff/pending` or listed here):
- Patch rule check: the buffer patch's fresh `drt::check_drc` is held against the same check
  of its input (354 markers there; sign-off's `routing` check passes on the routed database and
  on this one, which keeps 340 of them). A marker
  of a kind that a net already had is not held. A real fault of that kind on such a net would
  pass the patch and be left to sign-off's `routing` and `drc` checks. Of the 354 markers, 83
  reappear in a 3 um box round them, so not all are at tile edges; what sign-off leaves out
  and why is its own (runs/ready_port.rst).
- Patch routing: the buffer patch's first session stops on a pin without access point
  (DRT-1231, the scan enable of `u_hdr.u_builder.next_code[23]`, a net no patch touches). A
  second pass in the same session starts with violations that no iteration removes, so each
  patch needs a second session (about 12 minutes more).
- Throughput: the restored workload gives 2,553 cycles a group against the goal of 2,500, set
  by a group split (0..0)(1..7) with 257 and 286 used symbols; one-block groups of 286 symbols
  measure 2,511 and two blocks of 286 each 2,516 (specification, Throughput as built;
  runs/throughput.rst). No RTL change was made for it, and sign-off's `goals` is open on it.
- Clock trunks: under the exact check this database has 5,775 trunk pieces below M5 outside
  the via stacks to the pins (M4 2,344, M3 1,742, M2 1,689), mostly pin access where the
  router leaves M5, runs on M4 and drops to the pin; release 1.2's wiring has 7,129
  (runs/trunk_exact.rst). The PACK distance tables are still crowded: the worst 10 um bin is
  at 87.7% utilization (`make clock-inventory` on the filled database). Earlier attempts,
  under the former count: the global layer range with the trunk spacing rule (101), a trunk
  pass ahead of the signal pass (47 on a test database, runs/trunk_pass.rst), M7 closed (189),
  a repair with the free M4 tracks blocked (196, runs/trunk_repair.rst). That repair is not in
  the flow or CI (`make trunk-repair`); it ran on the database of `bfdcbc8`.
- Clock tree stage: on the placement of `127cfa8`, 25 PACK clock gates landed on one delay
  buffer's net and 24 COST and HIST gates on another, so their clock inputs saw 150 to 250 ps
  of slew at SS (runs/release_fixes.rst). On this build the stage's hold repair adds 1,346
  buffers (runs/ready_port.rst).
- Mutant 19 of the all-modules draw survives: it changes only when `tok_ready` falls while a
  group's first token waits for its token bank under enable 0, which the interface note leaves
  free (runs/mutants.rst).
- The bench passes around a group closed by its 2,048th token cannot fail the former RTL,
  since no token waits at a group's last tokens; they cover the new count term only.
- Margins: setup +11.2 ps at SS and hold +6.9 ps at FF; the chip's flat timing has not been
  run, so how much of the hold margin it uses is not known.
- Clock pin slew: the worst flop clock pin slew at TT is 50.5 ps against the 60 ps limit, in
  the PACK distance tables (33.8 ps in release 1.2).
- The static drop misses the 1.5% aim on VDD (1.83% at sign-off; VSS 1.17%), inside the 2%
  limit.
- Sign-off's `drc` ran the kit deck on 101 of the die's 504 windows, as its settings draw them.

## Hand-off views

Built from the routed database into `build/flow/views/` (the LEF, Liberty and SDC are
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
