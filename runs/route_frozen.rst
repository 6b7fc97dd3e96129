Routed database of the frozen RTL
=================================

The database that the README's physical figures come from: RTL of commit ``c638059`` (the
RTL freeze), flow scripts of the commit that adds this record. Each stage ran with 8 threads.

Stages
------

=================  ==========  ==========  ==========  =======  =====================
stage              setup (SS)  TNS (SS)    hold (FF)   cells    note
=================  ==========  ==========  ==========  =======  =====================
synthesis                                              66,171   9.2% SLVT
placement, repair  +0.7 ps     0           +10.3 ps    69,523   ideal clocks
clock tree         -3.1 ps     -12.7 ps    -39.8 ps    78,000   estimated wires
global route       -25.7 ps    -638.1 ps   +10.0 ps    78,466   0 overflow, 14.5% usage
detailed route     -27.8 ps    -356.6 ps   -8.2 ps     78,466   extracted, 0 violations
threshold patch    +14.5 ps    0           -4.3 ps     78,466   extracted
=================  ==========  ==========  ==========  =======  =====================

Detailed routing took 77 minutes (violations by iteration 22,766, 2,381, 1,428, 34, 5, 0)
for 443,193 um of wire and 787,203 vias; M2 to M4 carry 88% of it, M5 39,301 um, M6
12,873 um and M7 837 um. The threshold patch made 288 cells faster for 37 failing setup
endpoints and 11 cells slower for 7 hold endpoints; SLVT stays at 3.7% of the cells. One hold
endpoint is left, ``scan_in[0]`` to ``u_hist.forward_valid_q`` at -4.3 ps, where the path is
the port buffer alone (an R cell, the slowest flavour) and the capture flop's clock arrives
after the mean that the port budget counts from.

The outline is the frozen one: core 202.34 x 234.63 um, die 206.66 x 238.95 um =
49,381.4 um2, starting utilization 0.520. Scan: 11,916 scan flops in 16 chains (772 to 773
flops on ``clk``, 325 on ``ring_clk``). Global routing used 574,126 um of wire.

Grid
----

The first routed database failed DRC in the grid's M7 to M9 stacks (runs/route.rst). This
grid merges the M7 piece of a rail under a strap of the other net into the nearest clear
stack of its column, and gives every stack that passes M8 a landing of 0.2 x 0.048 um. On a
40 x 40 um clip of the new grid database the kit's KLayout deck still found M8.W.2 (60 nm minimum width
for pieces 400 to 1,200 nm long) at the 48 nm landings, M8.L.1,
V8.S.1-2 (a stack whose M6 track falls just inside its own strap's edge rises through
pdngen's M8-M9 array), M8.S.8 and M8.S.6. A third version of the stacks (branch
``grid-stacks``: runs on M7 of at most 2 um, landings at least 1.04 um from any strap, M8
straps at an offset of 2.048 um) clears every one of those markers on four clips and over the
whole die on M5 and above, and passes the floorplan check; it came too late for this
database.

Repair margins at global route
------------------------------

A run with margins taken from the first routed database's correlation (setup 15 ps, hold
35 ps, slew 10%) met setup at +15.1 ps on the estimate, then found 15,476 endpoints under the
35 ps hold margin. Its hold repair, with incremental global routing after every buffer, had
not ended after an hour and was stopped. The database kept the former margins (setup 0,
hold 10 ps).

Threshold patch
---------------

``flow/eco.tcl`` runs between detailed routing and fill. It extracts the routed wires, reads
the parasitics for both corners, and mends setup and hold by threshold swaps only: the kit's
L, R and SL flavours of a cell share its size and pins, so no wire moves and the fillers,
placed after it, follow the new implants. Failing paths are read from a timing report; each
setup pass speeds the launch register and logic of each failing path by one flavour (R to L,
L to SL), and each hold pass slows them by one (SL to L, L to R) where the cell's own setup
slack stays at 15 ps or more. On a copy of the first routed database (with a 40 ps guard)::

    worst setup slack (ss) -13.5 ps      worst hold slack (ff) -11.7 ps   (before)
    ECO setup pass 0: 8 endpoints, 75 cells faster
    ECO hold pass 0: 11 endpoints, 16 cells slower
    ECO hold pass 1: 2 endpoints, 0 cells slower
    worst setup slack (ss) 7.6 ps        worst hold slack (ff) -2.1 ps    (after)

The two endpoints left were those of sign-off's report: the K1 address, whose SRAM clock pin
is clocked 97 ps after the launching flop and needs 50 ps of hold, and ``scan_in[0]`` into a
HIST flop. Threshold swaps alone cannot add the delay they need.

Fill, extraction and views
--------------------------

Fill placed the fillers of all three flavours after the patch; the extracted report of the
fill stage agrees with the patch stage (setup +14.5 ps at SS, hold -4.3 ps at FF). The GDS
was streamed from the final DEF, and the views written one session a view: LEF abstract with
the reserved tracks open, Liberty for SS, TT and FF (each from constraints without input
drivers), netlist and both modes' SDC. ``make publish-views`` copied the LEF, Liberty and SDC
into ``views/``.

The project's checks on the final database::

    TRUNK 101 faults: 398 trunk nets, wire by layer M2 0.1 um, M3 3.0 um, M4 27.4 um, M5 5107.1 um, M6 3822.1 um, M7 3.9 um
    TRUNK_SPACING 27 trunk shapes under 2 times minimum spacing to a reserved track: M6 4200 checked, M7 45 checked
    RESERVED 0 shapes on reserved tracks: 162598 shapes on M6 M7 checked, every 4th track
    PADDING 0 unpadded sides: 20880 listed cells of 303 listed masters, 1 site each side
    TRUNK 101 clean, 103 damaged / TRUNK_SPACING 27 clean, 28 damaged / RESERVED 0 clean, 1 damaged / PADDING 0 clean, 1 damaged
    PASS slvt share: 0.039 of 73844 cells (LVT 18057, RVT 52919, SLVT 2868), limit 0.35
    PASS start utilization: 0.520179546495215, target 0.52
    SCAN SHIFT PASS 16 chains          (cut chain 7: SCAN SHIFT FAIL 1 of 16 chains)
    FOUR STATE FAIL 4 checks           (runs/scan_and_x.rst)

Every M6 trunk shape sits on the middle free track between reserved tracks; the 27 spacing
faults are M7 jogs of trunk nets, the same pieces as some of the 101 stubs.

Sign-off
--------

``signoff run signoff/herse_henc.toml -j 14 --record`` on this database, in full:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    6 of 6 items passed, 111 s
    PASS  placement    4 of 4 items passed, 204 s
    PASS  crossings    5 of 5 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  grid         7 of 7 items passed, 596 s
    PASS  gatesim      22 of 22 items passed, 649 s
    FAIL  lvs          5 of 7 items passed, 704 s
    FAIL  electrical   11 of 13 items passed, 842 s
    PASS  parasitics   3 of 3 items passed, 846 s
    PASS  corners      11 of 11 items passed, 849 s
    OPEN  slack        35 of 39 items passed, 849 s
    PASS  power        4 of 4 items passed, 960 s
    PASS  exceptions   3 of 3 items passed, 1248 s
    PASS  clocks       16 of 16 items passed, 1248 s
    PASS  constrained  19 of 19 items passed, 1248 s
    PASS  sdc          21 of 21 items passed, 1248 s
    PASS  macros       23 of 23 items passed, 1334 s
    FAIL  ir           0 of 2 items passed, 1338 s
    FAIL  drc          2 of 11 items passed, 1387 s
    FAIL  rtl          5 of 6 items passed, 1570 s
    FAIL  routing      4 of 18 items passed, 2333 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF FAIL herse_henc (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs, electrical; open: slack, goals; not applicable: frozen, antenna, levels, faults, record

The run took 39 minutes on 14 cores. Its main figures are in runs/signoff.csv (setup +14.5 ps,
hold -6.1 ps, power 70.2 mW, wire 443,194 um, die 49,381.4 um2). Rows for routing, lvs, ir, drc,
rtl and electrical were added to the pending list after those checks had reported, so they
read as failures here; slack and goals had rows and read open.

Findings, in the order of the pending list:

- Routing rules: M2 minimum area (22,728), M3 minimum area (1,666) and corner spacing on M2
  to M5. The patch stage extracted the routed wires in the session that then wrote its
  database, and extraction drops the router's patches: the first 3,000 nets carry 4,206 patch
  rectangles in the routed database and none in the patched one. ``flow/extract.tcl`` now
  extracts in a session of its own and the patch stage reads its SPEF. Rerun on the same
  routed database, it makes the same 288 and 11 swaps with the same figures (setup +14.5 ps,
  hold -4.3 ps) and keeps all 4,206 patch rectangles of the first 3,000 nets; On that database, filled and
  streamed again, ``signoff run --only routing,lvs`` (own configuration copy pointing at it,
  own ``--out``) passes LVS's wire check: the 18 M2 pieces that were missing from the GDS
  were patch shapes. The VDD to VSS short remains (6 of 7 LVS items pass).
  The routing check there passes 5 of 6 items: every minimum-area, corner-spacing and
  end-of-line fault is gone, and the one item left is the same short, on M8 at
  (106.128, 236.420) um.

- Hold: ``scan_in[0]`` into ``u_hist.forward_valid_q`` misses by 6.1 ps at FF and 4.2 ps at
  TT in both modes, and meets at SS (+1.5 ps). The K1 address path of the first database now
  meets.
- Electrical: one input pin of a placement buffer, ``place10158/A``, has 328 ps of slew at SS
  against 320.
- LVS: a VDD to VSS short. A search of the grid's shapes finds 27 VSS shapes (nine stacks:
  M8 landing, VIA78 and VIA89 each) overlapping the topmost VDD M8 strap (y 234.832 to
  236.432 um) at its upper edge; those stacks put their landing at y 236.432 um, the strap's
  upper edge, 0.36 um below the core boundary. Why the exit search chose that track was not
  traced; the grid on branch ``grid-stacks`` keeps every landing 1.04 um from any strap. The same check finds 18 M2
  pieces of the database missing from the GDS; not traced yet.
- IR drop: 4.38% (30.7 mV) on VDD and 3.64% (25.5 mV) on VSS, worst at the H0 register file
  by the bottom edge. Only 285 of the 1,921 macro supply pin shapes have a stack of their own.
- DRC, on 101 of 504 windows: the grid's M8 landings and V8 arrays (M8.L.1 561, V8.S.1-2 868,
  V8.W.1 54) and, in a dense clock area near (150, 120) um, V1.M2.EN.2 (28,678), M3.S.6
  (2,413), M2.S.6 (364), V1.S.3 (21) and M2.S.2 (1). The first database's sampled windows
  showed none of the second group; whether that area was sampled then was not checked.
- RTL comparison: 108 registers of HIST's distance banks (``distance_q``, an array of 30
  nine-bit counters) have next states that differ from the RTL, and 147 RTL and 180 netlist
  registers of the same banks have no partner. Gate-level simulation of both netlists passes;
  whether the names pair wrongly or the logic differs was not examined.
