# Herse-HENC

Herse-HENC is the block-splitting Deflate Huffman encoder of a storage compression
accelerator. It takes one LZ77 token a cycle, cuts the stream into 2,048-token groups,
chooses block boundaries at 256-token window edges by a cost estimate, builds a dynamic
Huffman code for every block and sends a raw Deflate stream (RFC 1951) on a 64-bit
valid/ready port. The level `herse_henc` is closed flat in ASAP7 at 900 MHz with nine SRAM
macros, under three manufacturability rules (clock trunks on M5/M6 at double spacing, padding
on clock gates and cells with five or more signal pins, every fourth M6/M7 track reserved).

![Routed layout](doc/images/routed.png)

The design is **not signed off**. The RTL is frozen at commit `c638059`. The physical figures
below come from the routed database of that RTL built with the scripts of commit `9b00695`
(runs/route_frozen.rst), and from the full `signoff run` on it (runs/signoff.csv); the bench,
coverage and mutant figures are from `c638059`. Later commits change the patch stage's
extraction, which that run showed to be wrong; they have not been through the flow.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off run | `signoff run signoff/herse_henc.toml` in full | SIGNOFF FAIL: 21 checks pass; rtl, routing, ir, drc, lvs and electrical fail; slack and goals open | build/signoff/herse_henc, runs/signoff.csv, runs/route_frozen.rst |
| Core clock, setup by mode and corner | 1.11 ns, slack >= 0 | met in every session; worst +14.5 ps (func, SS) | sign-off `slack` |
| Hold by mode and corner | slack >= 0 | -6.1 ps at FF and -4.2 ps at TT (func and shift), `scan_in[0]` into one HIST flop; met at SS (pending) | sign-off `slack` |
| Clocks | propagated, port registers near the mean | pass (16 of 16) | sign-off `clocks` |
| Slew and load | Liberty and SDC limits | one pin 328 ps against 320 at SS (pending) | sign-off `electrical` |
| Throughput | one group per 2,500 cycles | 2,529 cycles, mean of two periods; largest single period 2,898 (pending) | bench `test=workload`, runs/throughput.rst |
| Cost lanes | 8 to 16 | 16 | specification, Cycle model |
| Cells | about 50,000 planned | 66,171 synthesized, 69,523 placed, 78,466 routed | runs/route_frozen.rst |
| SLVT share | <= 35% of cells | 3.9% of logic cells | own check `check-targets` |
| Outline (frozen) | height/width 1.0 to 1.25, 52% start | core 202.34 x 234.63 um (1.160), die 206.66 x 238.95 um = 49,381.4 um2, 52.0% | build/flow/logs/floorplan.log |
| Reserved tracks | no shape on every fourth M6/M7 track | 0 shapes of 162,598 checked | own check `check-manufacturing` |
| Padding | one site each side of listed cells | 0 of 20,880 unpadded | own check `check-manufacturing` |
| Clock trunks | M5/M6 only, double spacing | 101 stubs off M5/M6, 27 trunk shapes on M7 beside reserved tracks (pending) | own check `check-manufacturing` |
| Routing | no violation | router 0 violations, but sign-off finds 22,728 M2 minimum-area faults and corner spacing: the patch stage dropped the router's patches (pending) | runs/route_frozen.rst |
| DRC | kit deck clean | fails: grid stacks and a dense clock area (pending) | sign-off `drc` |
| LVS | every pin on its net | fails: one VDD to VSS short at the top strap, 18 M2 patch pieces missing from the GDS (pending; the pieces return with the corrected patch stage) | sign-off `lvs` |
| Static IR drop | <= 2% per rail | 4.38% VDD, 3.64% VSS (pending) | sign-off `ir` |
| Power | reported | pass (4 of 4) | sign-off `power` |
| Grid, placement, macros, structure, crossings, equivalence | pass | pass | sign-off |
| RTL against the final netlist | match | 108 registers of HIST's distance banks differ or pair wrongly (pending) | sign-off `rtl` |
| Gate-level simulation | bench passes on both netlists | pass (22 of 22) | sign-off `gatesim` |
| Bench | every run passes | 11 of 11 runs pass | sign-off `bench` |
| Coverage | >= 90% lines and branches | 99.58% lines, 98.87% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| Scan shift | every chain | 16 of 16 chains on the final database | own check `scan-check` |
| Four-state after reset | no control output unknown | fails on the synthesized netlist (pending) | own check `four-state`, runs/scan_and_x.rst |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; LEF and Liberty equal the committed ones | `make views`, `views/`, sign-off `rebuilt` |

## Closed and open

Closed: specification, interface note and design review (two rounds); reference model and
vectors; full RTL of every unit with all nine macros, frozen; the self-checking bench on the
RTL; constraints by mode; the flow from synthesis to GDS with the frozen outline, scan chains
stitched by placement, clock trees with trunk rules, routing, a threshold patch on the routed
database, fill, GDS, LEF abstract, Liberty by corner, netlist, SPEF and SDC; `make signoff`;
the project's checks with their planted bad cases.

Open (each in `signoff/pending` or listed here):
- Throughput 2,529 against 2,500 (the code builder and header encoder as built); a change
  on branch `throughput-study` measures 2,482 but leaves a surviving mutant in the code
  builder's work-store order and has not been through the flow.
- Grid via stacks: DRC at the M8 landings and V8 arrays, and a VDD to VSS short where nine
  VSS stacks land inside the topmost VDD strap. Branch `grid-stacks` holds a third version
  that the kit deck finds clean on clips and over the die on M5 and above; it needs a new
  layout.
- Routing rules: the patch stage extracted the routed wires in the session that wrote its
  database, and extraction drops the router's patches, so M2 and M3 minimum area and corner
  spacing fail. The stage now extracts in a session of its own (`flow/extract.tcl`). Rerun on
  the same routed database, sign-off's routing check passes 5 of 6 items there (only the grid
  short is left); the full sign-off has not been repeated on it. The DRC faults in a dense clock area near
  (150, 120) um (V1 enclosure, corner spacing on M2/M3) are probably the same patches; not
  confirmed. The 18 M2 pieces missing from the GDS were patch shapes: on the database rebuilt
  with the corrected stage, LVS's wire check passes and only the short remains.
- Static IR drop 4.38% and 3.64% against 2%, worst at the H0 register file.
- Hold: one scan input path, -6.1 ps at FF. The patch stage can only swap thresholds, and
  this path is a single port buffer.
- Clock trunks: 101 stubs off M5/M6 and 27 shapes on M7 beside reserved tracks; the detailed
  router does not hold trunk nets to their layer range.
- The RTL comparison pairs 108 registers of HIST's distance banks with different logic; not
  yet examined.
- Four-state run: H1's never-read output register reaches HIST's forward word through a gate
  that mixes both banks; gate simulation from random starts passes.
- One pin 8 ps over the slew limit.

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
and the sign-off command.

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

Branches `throughput-study` and `grid-stacks` hold two changes measured in copies of the
project and not yet on the main line (runs/throughput.rst, runs/route_frozen.rst).
