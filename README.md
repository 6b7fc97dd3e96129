# Herse-HENC

Herse-HENC is the block-splitting Deflate Huffman encoder of a storage compression
accelerator. It takes one LZ77 token a cycle, cuts the stream into 2,048-token groups,
chooses block boundaries at 256-token window edges by a cost estimate, builds a dynamic
Huffman code for every block and sends a raw Deflate stream (RFC 1951) on a 64-bit
valid/ready port. The level `herse_henc` is closed flat in ASAP7 at 900 MHz with nine SRAM
macros, under three manufacturability rules (clock trunks on M5/M6 at double spacing, padding
on clock gates and cells with five or more signal pins, every fourth M6/M7 track reserved).

![Routed layout](doc/images/routed.png)

The design is **not signed off**. The physical figures below come from the first routed
database, built from the RTL of commit `c4433a1` with the scripts of commit `738c58b`. The RTL
was changed after that run (commit `09a1091`: an eight-cycle latency trim and two fixes found by
the four-state run); the bench, coverage, mutant and four-state figures are from `09a1091`, and
the routed database has not yet been rebuilt from it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.11 ns, slack >= 0 | +72.1 ps, extracted, in the flow's own report | runs/route.rst |
| Hold at FF | slack >= 0 | -53.0 ps, extracted (pending) | runs/route.rst |
| Sign-off timing by mode and corner | all modes, SS and FF | hold -11.7 ps (func FF, shift FF), -10.3 ps (shift SS); setup +871 ps (func FF); func SS not finished | build/signoff/full/timing, first routed database |
| Placed slack of the trial netlist | >= -55 ps at SS | -0.4 ps (ideal clocks) | runs/place_first.rst |
| Throughput | one group per 2,500 cycles | 2,898 cycles, largest single period (pending); mean about 2,500 | bench `test=workload`, runs/throughput.rst |
| Cost lanes | 8 to 16 | 16 | specification, Cycle model |
| Cells | about 50,000 planned | 65,961 synthesized, 70,145 placed, 78,622 routed | runs/place_first.rst, runs/route.rst |
| SLVT share | <= 35% of cells | 4.4% of logic cells | `make check-targets` |
| Outline | height/width 1.0 to 1.25, 52% start | core 202.23 x 234.63 um (1.160), die 206.55 x 238.95 um, 51.99% | build/flow/logs/floorplan.log |
| Reserved tracks | no shape on every fourth M6/M7 track | 0 shapes | `make check-manufacturing` |
| Padding | one site each side of listed cells | 0 of 20,714 unpadded | `make check-manufacturing` |
| Clock trunks | M5/M6 only, double spacing | 99.6% of trunk wire on M5/M6, 133 stubs off it (pending) | `make check-manufacturing` |
| Clock skew at port registers | within 30 ps of the mean | 17.7 ps at SS (placement estimate) | runs/clock_tree.rst |
| Routing | no violation | 0 router markers, 0 antenna faults | runs/route.rst |
| LVS, grid, equivalence, structure, crossings | pass | pass (sign-off) | first routed database; crossings rerun with corrected register names |
| Static IR drop, DRC, power | <= 2% per rail; clean | not finished in this session | |
| Bench | every run passes | 10 of 10 runs pass | `signoff run --only lock,design,bench` |
| Coverage | >= 90% lines and branches | 99.4% lines, 98.7% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff run --only mutants`, runs/mutants.rst |
| Scan shift | every chain | 16 of 16 chains (placed netlist) | `make scan-check`, runs/scan_and_x.rst |
| Four-state after reset | no control output unknown | pass (synthesized netlist) | `make four-state`, runs/scan_and_x.rst |

## Closed and open

Closed: specification, interface note and review table; reference model and vectors; full RTL
of every unit with all nine macros; the self-checking bench on the RTL; constraints by mode;
the flow through placement with the floorplan, grid and padding rules, placed slack within 5%
of the period; clock tree, routing, fill, GDS and LEF abstract of a first database; scan shift
and four-state checks.

Open:
- Throughput: the largest period between group starts is 2,898 cycles against 2,500. With two
  token banks the periods alternate between about 2,048 and 2,047 + O, so the figure needs O of
  about 450 cycles, where the code builder and header encoder as built give 860 to 970
  (runs/throughput.rst).
- Hold at FF after extraction (-53.0 ps) and 133 clock-trunk stubs off M5/M6 on the first routed
  database (runs/route.rst).
- The full sign-off run on the routed database did not finish in this session (timing, DRC,
  power, IR drop, gate-level simulation and the RTL comparison were still running). Crossings
  failed there on register names; with the names corrected, `--only crossings` passes. The
  database must be rebuilt from the current RTL.
- Liberty and SDC hand-off views have not been written yet; RTL freeze is not declared.

## Building and testing

The test command is `make ci`: model tests and the vector check, `signoff run` of lock,
design, bench and mutants, the flow through global placement with its constraint, macro and
supply checks, `signoff run --early` on the placed database, and the floorplan check with its
planted bad case. `.ci/run` installs what it needs and runs it.

`make route` builds synthesis through detailed routing into `build/flow/`; each stage reruns
only when the content of its inputs changes. `make signoff` rebuilds every result from a clean
checkout and runs the sign-off command and the project's own checks (`check-manufacturing`,
`check-targets`, `scan-check`, `four-state`), each of which has a `-bad` target that shows it
fails on a damaged input.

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
| `runs/` | run table and run records |
