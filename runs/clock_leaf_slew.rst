Clock pin slew in the PACK distance tables
==========================================

Sign-off's ``clocks`` check holds every flop clock pin to 60 ps of slew at TT. The release
candidate (flow of ``3796b13``, RTL of ``755126d``) failed it on 9 of 12,471 flop clock pins,
all in the leaves of PACK's distance-table gates (``u_pack.u_dist.g_bank[*].g_code[*]``).
This record gives what was measured on that database, the three changes tried and their
results. Figures at TT come from a script of the project's own (OpenSTA with the kit's TT
Liberty, the flow's extracted SPEF and the functional SDC, slew of every flop and SRAM clock
pin); sign-off's figure for the same pin agrees (70.87 ps).

The cause
---------

Distribution of the flop clock pin slew at TT on the candidate, in 5 ps bins (count of pins
from the lower edge)::

    5: 261   10: 10,952   15: 1,199   20: 105   25: 16   30: 14   35: 3   40: 3   45: 3
    50: 1    55: 3        60: 5       65: 2     70: 2

A typical leaf gives 10 to 15 ps. The worst leaf, ``clknet_1_1__leaf_...g_bank[0].g_code[29]
.entry_clk``, is a BUFx12 driving 10 flops within 15 x 10 um, yet it has 80 um of wire
(M3 54.8 um, M2 22.2 um, M4 3.8 um, 68 vias, 12.5 fF): the detailed router joined the left
and right halves of the leaf through y = 104 um, 14 um below the lowest pin, outside its
guides, which were compact. The wire resistance of M2 and M3, not the driver (13 ps), makes
the slew.

The area is the most crowded of the block. In 10 um bins of the clock-tree database, the
three bins at x = 150 um, y = 110 to 130 um held 58 of PACK's 60 distance-table clock gates
and 164 clock buffers, at 80 to 88% cell utilization against a median bin of 52%. Global
placement pulls each gate towards the decoder of its enable, and the tree stage builds each
gate's subtree (a BUFx12 at the gate and two BUFx12 leaf drivers) beside the gate. Global
routing of that database needed 25 rounds of detours to clear its overflow, and its first
congestion report lists a gcell edge in that area at 209 against a capacity of 23.

Attempt 1: layer adjustments by layer
-------------------------------------

Global routing and detailed routing were run again on the candidate's clock-tree database
with the adjustment raised on M2 (0.5) and M3 (0.4) and left at 0.25 above, so that global
routing moves wire up and leaves room on M2 and M3 for pin access (6 threads, 50 minutes of
detailed routing). Demand moved as intended (M2 246,430 to 197,382, M3 373,681 to 326,249,
M4 and M5 up by 48,000 and 55,000), and routing closed with 0 violations, but global routing
needed 42 rounds and the slew got worse: 25 flop clock pins over 60 ps at TT, worst 125.8 ps
(``g_bank[0].g_code[7]``). The change was dropped.

Attempt 2: clock gates moved to their registers
-----------------------------------------------

After global placement, each of the 98 clock gates was moved to the median of its registers'
clock pins (mean move 19.5 um, largest 72.2 um), so that the tree stage would build each
subtree among its registers. The run used the new RTL (commit ``fd1e344``); the placer's
routability mode with its own estimate was on as well and inflated nothing (below). The gates spread over five bins instead of three, but the registers of
the distance tables stay where they are, and the six bins of that area stood at 75 to 88%
after the tree. Global routing needed 40 rounds; after detailed routing (0 violations), 27
flop clock pins were over 60 ps at TT, worst 85.2 ps (``g_bank[0].g_code[3]``). That leaf's
pins span 11 x 13 um, but its global routing guides reach 23 um above them and its wire is
93 um: here the detour comes from global routing. The change was dropped.

Attempt 3: spread the worst tiles, and wider leaves
---------------------------------------------------

Both attempts show leaves detouring round a crowded area, by global routing or by detailed
routing. Two changes act on the two parts of the slew, the detour and the resistance of the
wire:

- The placer's routability mode, with its own estimate, found nothing to do at its default
  target (worst 0.5% of tiles at 0.81 of capacity against 1.01; no cell widened). With the
  global router as its estimate (``-routability_use_grt``) the timing-driven placer stopped
  with a floating point exception in the legalizer (``dpl::Opendp::pointOffMacro``, signal
  8), so that option was dropped. At a target of 0.75, the placer widened the cells of the
  worst tiles by 118.75 um2 (+1.05%) on the new netlist.
- Leaf clock nets (clock nets to register clock pins only) get a non-default rule of double
  width on M3, M4 and M5 (``clock_leaf_width``), which halves the resistance of their long
  runs; M2, where the pins are reached, keeps its width.

The same runs close M7 to the block's routing (signals used 0.03% of it); that bears on the
trunk count, not on the slew.

Two runs from placement at commit ``79bd340`` (detailed routing at ``d8d1ea9``, whose only
change gives the router its layer range through ``set_routing_layers``): with both changes,
and with the placement change alone (``clock_leaf_width`` empty). Placement took 25 minutes
at the target of 0.75 (it did not reach it: final weighted congestion 1.14), and widened
cells by 319.74 um2 (+2.83%); its first try stopped on a missing reports folder of the
scratch build area, after placement had finished.

With both changes, global routing needed 11 rounds (0 overflow) and read setup -3.2 ps and
hold +8.9 ps after repair; 1,464 leaf nets carry the wide rule. Detailed routing went
38,449 and 6,928 violations in its first two iterations, more than the candidate's
(25,621 and 2,905). The run with the placement change alone needed 50 rounds and more in
global routing and was stopped in its second detailed routing iteration (26,345 violations
after the first), to give the cores to the first run.

The run with both changes did not finish detailed routing within the session: violations
by iteration 38,449, 6,928, 5,255, 1,684, 1,131 and 763, each iteration 6 to 20 minutes on 8
threads. The router's report after the fifth iteration names the cause: of its 763 markers,
361 are the kit's rect-only rule (every layer from M2 to M7 carries ``RECTONLY``), on M3
(88), M4 (102) and M5 (171), and the sources of 579 marker entries are leaf nets of the
distance tables, 539 of the markers lying in the 20 um bin at (140, 120) um. A double-width
wire that turns a corner or lands on a via makes a shape that is not a rectangle, so the wide
leaf rule cannot route clean in this kit. It is switched off (``clock_leaf_width`` empty),
which is the configuration of the second run; that run's clock-tree and globally routed
databases are kept for the next detailed routing.

The second run (spread placement, default leaves, M2 to M6; commit ``fff89aa``, whose
settings equal that run's) was then routed in detail from its kept global route: violations
26,345, 2,812, about 1,800, 29, 1, 0 (8 threads, about 35 minutes), 490,326 um of wire. On
that routed database (flow's extraction, TT Liberty, functional SDC) the slew is worse than
on the candidate: 60 of 12,569 flop and SRAM clock pins over 60 ps at TT, worst 133.3 ps
(``u_pack.u_dist.g_bank[0].g_code[12]``); typical leaves stay at 10 to 15 ps. The spread
placement does not cure the detours, so all three attempts missed the limit; the candidate
(9 pins, 70.9 ps) remains the best figure.

The manufacturability check on the same routed database (own check, ``check_manufacturing``)
gives TRUNK 189 pieces (M4 83.6 um, M3 22.3 um, M2 0.1 um; no M7), TRUNK_SPACING 0 (the 36
spacing faults were all M7 shapes), RESERVED 0 and PADDING 0: closing M7 removed the spacing
faults; the M4 and M3 jogs remain.

The fix: a leaf route stage
---------------------------

The three attempts acted on placement and on global routing, and the leaves still detoured.
The detour is a routing outcome on a handful of nets, so it is now mended where it arises:
``make leaf`` (``flow/leaf_route.tcl``, commit ``dd4a6ad``) runs after detailed routing. Each
leaf clock net whose routed wire is longer than twice the half perimeter of its pins and
longer than 40 um (``leaf_detour_ratio``, ``leaf_detour_min_um``) loses its wire, and its
guides become one box over its pins, widened by 2 um, on M2, M3, M4 and M5. The detailed
router then routes it inside that box, where M4 and M5 have room, with the trunks nearby held
as in the buffer patch. The stage fails on any routing violation, on a rule fault of the
design rule check that involves a rerouted net, on a net left without wire, and if the
trunks have more wire pieces outside M5/M6 than before.

Trial on the routed database of ``fff89aa`` (the spread placement above, 60 pins over the
limit), with the stage's logic as a scratch script, 6 threads:

- 66 of 1,464 leaf nets were over the limit, all in the distance tables; their wire went
  from 5,323 um to 2,829 um in all (worst: 154.1 to 47.5 um for a leaf whose pins span
  33.7 um).
- Detailed routing: 956, 8, 4 and 0 violations, 21.5 minutes.
- Clock pin slew at TT (own script as above): no flop clock pin over 35 ps; worst 34.6 ps
  (``g_bank[1].g_code[19]``), against 133.3 ps before. Distribution in 5 ps bins:
  ``5: 291  10: 10,992  15: 972  20: 243  25: 65  30: 6``.
- Manufacturability check unchanged: TRUNK 189, TRUNK_SPACING 0, RESERVED 0, PADDING 0.

The stage's first run as written (same input) stopped in its own check: it required every
trunk wire to be unchanged, as the buffer patch does, and the router had rewritten the
trunks' wire records (every one of the 429 differs in its encoding, while the count of trunk
pieces outside M5/M6 stayed 189). The check now compares that count instead, and the
manufacturability check judges the trunks on the final database.

With the leaves mended after routing, the spread placement is kept (target 0.75): global
routing clears in 11 rounds with it. Without it (new RTL, run of ``b1509ff``), the first
global routing used up its 50 rounds three times over, each time dropping the double-spacing
rule of one distance-table trunk to go on (GRT-0273), and was stopped after 27 minutes.

Sign-off of the first leaf route database
-----------------------------------------

The routed database of ``fff89aa`` went through the leaf route stage as committed in
``dd4a6ad`` (66 leaves, 5,322.9 to 2,829.2 um, 1,136 s on 8 threads, trunk pieces outside
M5/M6 189 before and after), the threshold patch (setup +0.6 ps, hold +0.6 ps in the flow)
and fill, and then through a full ``signoff run`` at ``1d977eb`` (7 cores, 1,713 s,
``--record``): SIGNOFF FAIL, 25 checks pass.

- ``clocks`` passes every item: flop clock pin slew 34.644 ps at TT, worst at
  ``g_bank[1].g_code[19].entry_q[6]``, 0 of 12,471 pins over 60 ps (the same figure as the
  own script); it is counted as failed only because the pending row for it was still there.
- ``rtl`` passes every item on the new RTL (7 of 8, the eighth the stale pending row).
- ``routing`` (4 rules, 10 markers) and ``drc`` (M3.S.6 4, M4.S.2 2) fail, all in the
  leaves' area between (143, 123) and (148, 135) um, each marker between a rerouted leaf and a
  trunk (a distance-table gate's output or its first buffer's), or between a trunk and a
  signal next to it. The stage had held the trunks within 3 um as special nets, and the
  router checks a new wire against a special net as against a supply strap, without the
  corner and end-of-line spacing rules; its own check after the pass read its memory of the
  pass and reported nothing. A fresh ``drt::check_drc`` over the same area on the written
  database shows them (Corner Spacing 4 to 10, Lef58EolKeepOut 29 to 32,
  Lef58SpacingEndOfLine 4 to 5 against the stage's input).

The stage now holds no trunk (``leaf_trunk_reach_um 0``, commit ``6d02c10``); the count of
trunk pieces outside M5/M6 still may not rise. A fresh rule check of the leaves' area
(``flow/leaf_check.tcl``, the box over the rerouted leaves widened by 7 um) runs on the
stage's input and output, and the output may have no more violations of any type than the
input; else the database is moved aside. Run on the held-trunk database above it fails as it
should: ``the leaf route stage added violations: Lef58EolKeepOut 29 to 32,
Lef58SpacingEndOfLine 4 to 5, Corner Spacing 4 to 10``.
