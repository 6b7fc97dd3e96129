# Herse-HENC

Herse-HENC is the block-splitting Deflate Huffman encoder of a storage compression
accelerator. It takes one LZ77 token a cycle, cuts the stream into 2,048-token groups,
chooses block boundaries at 256-token window edges by a cost estimate, builds a dynamic
Huffman code for every block and sends a raw Deflate stream (RFC 1951) on a 64-bit
valid/ready port. The level `herse_henc` is closed flat in ASAP7 at 900 MHz with nine SRAM
macros, under three manufacturability rules (clock trunks on M5/M6 at double spacing, padding
on clock gates and cells with five or more signal pins, every fourth M6/M7 track reserved).

![Placed layout](doc/images/placed.png)

The design is **not signed off**. The figures below come from commit `37475ad` (flow through
placement, bench and mutants); later commits change documents and tests only unless stated.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.11 ns, slack >= 0 | -0.4 ps after placement (ideal clocks, no parasitics) | `make repair`, build/flow/reports/place.txt |
| Hold at FF | slack >= 0 | +10.1 ps after placement | same |
| Placed slack milestone | >= -55 ps | -0.4 ps | same |
| Throughput | one group per 2,500 cycles (<= 2 blocks, 16 lanes) | 2,906 cycles (pending) | bench run `test=workload`, FIGURE group_cycles |
| Cost lanes | 8 to 16 | 16 | specification, Cycle model |
| Cells | about 50,000 planned | 65,961 synthesized, 70,145 placed | build/flow/logs/synth.log, place.txt |
| SLVT share | <= 35% | 4.0% of cells after placement | place.txt |
| Outline | height/width 1.0 to 1.25, 52% start | 202.23 x 234.63 um (1.160), 52.0% | build/flow/logs/floorplan.log |
| Reserved tracks | every fourth M6/M7 track free | 934 of 934 M6, 807 of 807 M7 obstructed | `make check-floorplan` |
| Padding | one site each side | 0 of 20,714 listed cells unpadded (placed) | `make check-floorplan` |
| Bench | every run passes | 9 of 9 runs pass | `signoff run --only lock,design,bench` |
| Coverage | >= 90% lines and branches | 99.4% lines, 98.6% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 23 of 30 (pending), 17 of 20 | `signoff run --only mutants` |
| Static IR drop | <= 2% per rail | not run yet | |
| Routing, DRC, LVS, antenna | clean | not run yet | |

## Closed and open

Closed: specification, interface note and review table; reference model and vectors; full
RTL of every unit with all nine macros; the self-checking bench on the RTL; constraints by
mode; the flow through placement with the floorplan, grid and padding rules; placed slack
within 5% of the period.

Open (each stands in `signoff/pending` or below):
- Throughput: 2,906 cycles a group against 2,500. The code builder's front end and the header
  encoder after the last code length are slower than the plan (runs/throughput.rst).
- Mutants: 23 of 30 caught over all modules (runs/mutants.rst).
- Clock tree, routing, fill, GDS, hand-off views and the full sign-off run.
- Scan shift simulation and the four-state simulation.

## Building and testing

The test command is `make ci`: model tests and the vector check, `signoff run` of lock,
design, bench and mutants, the flow through global placement with its constraint, macro and
supply checks, `signoff run --early` on the placed database, and the floorplan and scan check
with its planted bad case. `.ci/run` installs what it needs and runs it.

`make repair` builds synthesis through placement and repair into `build/flow/`; each stage
reruns only when the content of its inputs changes. `make signoff` (when present) rebuilds
every result from a clean checkout.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Python 3 and the ORFS asap7 platform in `$FLOW_HOME`, read in
place.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface note, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` the SRAM models |
| `tb/` | self-checking bench |
| `model/` | Python reference model and vector generator |
| `tests/` | model tests and generated cases |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by stage |
| `scripts/` | checks of the project's own and build helpers |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
