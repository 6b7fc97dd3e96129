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
=================  ==========  ==========  ==========  =======  =====================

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
