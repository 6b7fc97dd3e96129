Ready at the port after a short group
=====================================

``tok_ready`` followed the take side's group state, which stays open until the closing token
leaves the two-entry skid buffer, and it counted every waiting well-formed token under enable
1 as an opener, also one that had closed its group at its own handshake. With enable 0 in the
core and no group open at the port, a short group whose tokens waited for their token bank
therefore kept ``tok_ready`` running: with one token waiting it alternated, with two it rose
when PACK released the bank.

ING now steps the take side's state through the waiting tokens, oldest first (the skid
entries, then the token accepted in the cycle), and ``tok_ready`` follows the state that
results. A token under enable 1 that is well formed and does not end its stream opens a
group, and a token with ``last`` or a group's 2,048th well-formed token closes it. The skid
entries keep a well-formed flag in place of the former opener flag (RTL ``3e4f2b0``).

Bench
-----

The ``open_group`` run gained four passes (specification, Testbench) and the bench now offers
tokens while enable 1 is written into a stopped core. On the former RTL (``10da795``)::

    [62437000] cycle 56249: tok_ready high at clk edge 56249 with enable 0 in the core and
    no group open at the port (low from edge 56248)
    BENCH FAIL test=open_group case=open_group

With the two-token stream run alone as a trial slice of the case (not committed), a token was
taken 665 edges after enable 0 reached the core. On the mended RTL all runs pass, and the
workload figure is unchanged::

    PASS  bench        16 of 16 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 25 s   lines 99.595 %, branches 98.825 %
    PASS  mutants      2 of 2 items passed, 189 s  all 26 of 30, control 18 of 20
    figures: bench_group_cycles=2553

The two passes around a group closed by its 2,048th token pass on both RTLs. Tokens wait in
the skid buffer only while a group waits for its token bank or a window for its histogram
bank, and neither happens at a group's last tokens, so the former fault cannot show there.
These passes cover the new count term, not the fault.

The survivors are 9, 19, 21 and 22 in the all-modules draw and 99 and 101 in the control
draw (runs/mutants.rst).

Layout run
----------

The first ``make final`` at ``74c0ba4`` (8 threads) routed with no violation and stopped in the
leaf route stage. That stage then flagged a leaf clock net as detoured when its wire was
longer than twice the half perimeter of its pins; it found 22 of 1,383 leaves, routed them in
boxes over their pins and left 162 violations (shorts 90, end-of-line keep-out 60) that did
not change from the router's 1st iteration to its 64th. They lay where the boxes of the eight
COST accumulator leaves overlap, about (79, 120) to (87, 136) um, and among PACK
distance-table leaves of bank 0, about (138, 112) to (161, 134) um. A fallback in the same
session, which gave those leaves their global route guides back, ended with the same 162.

Two causes were read off that run and the rebuild below:

- No leaf was detoured. The COST and PACK leaves have 18 to 20 pins, and the rectilinear
  spanning tree over those pins is itself 2.0 to 2.4 times their half perimeter. On the
  rebuild's routed database every one of the 1,383 leaves is within 1.06 times its spanning
  tree (a scratch query, not committed)::

      u_cost.g_accumulator[3].accumulator_clk        pins 18 hp 22.2 tree 52.3 wire 53.9
      u_pack.u_dist.g_bank[0].g_code[2].entry_clk    pins 20 hp 36.3 tree 82.4 wire 87.7
      sram_clock_9                                   pins  2 hp 51.0 tree 51.0 wire 54.0

- The router was run twice in one session. Its first pass stopped on a pin without access
  point (DRT-1231, ``u_hdr.u_builder.next_code[23]`` scan enable, a net the patch did not
  touch) and its second pass, in the same session with that net's wire destroyed, started with
  violations that no iteration removed. The buffer patch met the same on the rebuild: 456
  violations after the second pass's first iteration, 102 from its 5th iteration to its 64th.
  Run in a new session with that net's wire destroyed up front, the same patch routed to 0
  router violations in four iterations (354, 5, 5, 0).

The leaf route stage now measures a detour against the spanning tree of the pins (ratio 2.0
and 40 um as before, ``69c4111``). A stop on a pin without access now ends the session
(``a15f53a``): the make rule starts the stage again from its input, and the new session
destroys the named nets' wires up front. The buffer patch and the leaf route stage run so, at
most four attempts each; the leaf stage also leaves the leaves named in its violations as
routed in the next attempt. Rule faults that the router did not count get a second pass in
the session, which also routes the signal nets of the cells within 1 um of each fault
(``be05075``): routed alone again, the one net of such faults on the rebuild (``net21820``,
a hold buffer's output to the next hold buffer, end-of-line and spacing on M3 beside its pins)
took the same wire with the same six faults, in a second pass and in a new session alike.

Trial of the leaf stage's attempts (flow of ``69c4111``, one pass a session), on the rebuild's
routed database with the ratio lowered to 0.9 in a scratch copy of the settings so that 71
leaves counted as detoured (6 threads, not committed): attempt 1 stopped on the same pin without access; attempt 2 routed the 71 leaves
to 0 router violations (1,701, 16, 0) and its fresh rule check named one leaf; attempt 3 left
that leaf as routed and routed 70 (1,657, 14, 0) in 1,214 s; the fresh check of the leaves'
area passed (227 violations of that check in the area on the routed database, and the same
227 after the stage). The 71 leaves had 5,145.0 um of wire before and 5,156.3 um after: routing these leaves inside their
boxes gains nothing.

Rebuild
-------

``make final`` from synthesis at ``69c4111`` (8 threads), then again from the buffer patch at
``a15f53a`` and ``be05075``. The stages up to detailed routing repeat the first run's figures
exactly (run table, runs/runs.csv):

=======================  ===========  ==========  ========  ==================================
stage                    setup (SS)   hold (FF)   cells     note
=======================  ===========  ==========  ========  ==================================
synthesis                                         71,943    SLVT 9.3% of the netlist
placement and repair     -1.7 ps      +10.2 ps    75,970
clock tree and repair    -2.5 ps      -43.2 ps    83,961    1,346 hold buffers; skew 117 ps
                                                            (SS)
global route and repair  -17.5 ps     +9.8 ps     84,885    868 hold buffers, no overflow
detailed route                                    84,885    0 violations (1,727, 32, 5, 5, 0)
leaf route stage                                  84,885    no leaf detoured; 2 s
threshold patch          +11.4 ps     +3.0 ps     84,885    224 cells faster, 31 slower; on
                                                            extracted wires before it -10.1
                                                            ps (SS) and -3.8 ps (FF)
buffer patch             +11.2 ps     +6.9 ps     85,010    2 slew buffers, 123 hold buffers;
                                                            extracted, at ``7704eb9``
                                                            (below)
=======================  ===========  ==========  ========  ==================================

The buffer patch routes 249 nets again. At ``be05075`` its first attempt stopped on the pin
without access, as above; the second routed to 0 router violations (354, 5, 5, 0), and its
fresh rule check named six faults of one net (``net21820``). The second pass of that session
routed the net and the 61 signal nets of the cells within 1 um again (277, then 0 router
violations), and the fresh check then named seven faults of four nets: one beside the code
builder's work memory's pins (M4, 118.2, 6.0 um) and the rest end-of-line and spacing markers on M3 along
one track, x = 113.688 to 113.706 um, as ``net21820``'s were. The routed database before any
patch has the same kind of marker along that track: ``drt::check_drc`` over (110, 20) to
(117, 48) um on it finds 19 markers, 15 of them on that track, while the router counted 0 for
that database. Sign-off does not count those: ``signoff run --only routing`` (4 jobs, an
``--out`` of its own) on a scratch checkout whose final database was that routed database
passed 6 of 6 items in 428 s. The bare checker, which the patch's fresh check runs, reports
markers that sign-off leaves out (its description of the ``routing`` check names false
markers at the bare checker's tiles' edges), so the patch stops on markers of a kind that
sign-off did not count on the routed database; a check over a window centred on each marker
still shows them. Sign-off has not judged the patched wiring itself, and the marker beside
the memory's pins is not of that kind.

A third attempt routed the 312 nets of both sessions from the start: its first pass ended with
0 router violations and 18 markers of its fresh check, and its second pass routed 426 nets
again (1,195 router violations after its first iteration). The make run was stopped there,
before this record was committed.

Over the whole routed database (before any patch) the bare checker finds 354 markers in 83 s
on 8 threads (end-of-line keep-out 212, metal spacing 47, corner spacing 43, end-of-line
spacing 32, minimum width 20), where sign-off's ``routing`` passed. They gather on a few
lines evenly spaced about 23.94 um apart (42 routing cells of 0.57 um) in both directions:
23 on the M3 track at x = 113.688 um, 15 at x = 41.904, 13 at x = 89.748, 10 at x = 65.808,
and 14 on the M2 track at y = 89.748. That is the pattern of the checker's tile edges.

Patch check against its input
-----------------------------

Flow of ``7704eb9``: the buffer patch and the leaf route stage run ``drt::check_drc`` on their
input before the edits, and ``route_patch`` holds the patch only to the markers of its fresh
check that involve a net it routed or a cell it added and whose count, for their violation
type, layer and set of sources, exceeds the input's. A net that crosses one of the checker's
tile edges again keeps its markers there.

Two scratch queries (not committed) on the patch's input, the threshold patch's database,
back this:

- A check over a box 3 um wider than each of the 354 markers (``drt::check_drc -box``, one box
  a marker) repeats 83 of them and drops 271. The 83 are corner spacing (43), minimum width
  (20) and end-of-line keep-out (20); where they lie against pins and vias was not read.
- The marker at (113.688, 28.553) um of ``net12128``, on the M3 track above, is absent from
  boxes of 0.4 and 3 um round it, and present in boxes of 20 and 50 um.

Sign-off passed all 354 on the routed database, so both groups are markers that it leaves out.
Sign-off's own ``routing`` check judges the patched database, below. This check of the
patch's own shows only that the patch added no marker of a new kind to its nets.

``make final`` at ``7704eb9`` (8 threads) ran from the leaf route stage, whose key had
changed; its output and the threshold patch were unchanged. The buffer patch's first session
stopped on the pin without access, as before (about 12 minutes). The second session routed
the 249 nets and the named net to 0 router violations. Its fresh check then held six
markers of ``net21820`` against the patch: a new net, so its input had no markers, on the M3
track at x = 113.688 um. The second pass routed that net and the 61 signal nets of the cells
within 1 um of it. Its fresh check found 345 markers against the input's 354, 340 of them
the same. The other five belong to ``net12128``, on the same track at y = 35.5 um, of the same
types as its one marker group at y = 28.55 um before. No marker was held, and the patch
passed: 309 nets routed in 1,959 s, the stage in 2,139 s. Extracted: setup +11.2 ps (SS) and
hold +6.9 ps (FF); 84 drivers without parasitics, the same count as on the routed database, and
none with loads unreached. Fill and the final
report: setup +11.2 ps (SS), total negative slack 0, hold +6.9 ps (FF), SLVT 3.0% of the
cells with fill.

Sign-off
--------

``make -j 6 views THREADS=2`` and ``make publish-views``, then ``signoff run
signoff/herse_henc.toml --record -j 10`` on the same build (1,418 s)::

    PASS  slack        39 of 39 items passed, 428 s
    PASS  routing      6 of 6 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 1221 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_group_cycles=2553 ... power_mw=71.34 period_ns=1.11 setup_slack_ns=0.011165
    hold_slack_ns=0.006862 ...
    SIGNOFF OPEN herse_henc (not signed off): 28 passed; open: goals; not applicable: frozen,
    antenna, levels, faults, record

``goals`` is open on the throughput alone (2,553 cycles a group against 2,500, pending as
before). Every other check passes. ``slack``: setup +11.2 ps at SS
(``u_cb.u_tally.lane_large[7]`` to ``small_count[251]``), hold +6.9 ps at FF (``u_hdr.u_store``
to ``u_hdr.step_lengths[10]``), +13.9 ps at TT. ``clocks``: worst flop clock pin slew 50.5 ps
at TT; port-register skew of ``clk`` 27.9 ps at SS against 55.5 ps. ``electrical``: worst data
slew 285.5 ps against 320 ps (SS). ``ir``: VDD 1.83%, VSS 1.17%. ``power``: 71.3 mW at TT.
``routing``: 0 violations, no opens or shorts. Also ``drc``, ``lvs``, ``rtl``, ``gatesim``,
``bench``, ``coverage`` (99.6% lines, 98.8% branches) and ``mutants`` (26 of 30, 18 of 20).
Sign-off counts 80,388 placed cells, 57.7% utilization and 479,931 um of signal wire.

The project's own checks on the same build: ``check-targets`` (SLVT 4.4% of 80,388 cells,
frozen outline), ``check-floorplan``, ``scan-check`` (16 of 16 chains: 13 of 813 flops, 2 of 812
and chain 15 of 326), ``four-state`` and ``model-check`` (418 arcs at each corner, 0 of 21
groups outside 3 ps or 2%, largest clock-to-output difference 7.7 ps, at SS on ``scan_out[1]``)
pass. Each ``-bad`` target fails on its damaged input as it must. ``check-manufacturing`` fails
on the trunk count alone: 5,775 pieces off M5 and M6 (M2 1,689, M3 1,742, M4 2,344), where the
database of ``127cfa8`` had 5,712. Trunk spacing, trunk neighbours, reserved tracks and padding
are 0. ``make clock-inventory``: 247 trunk nets, 1,523 clock buffers, the highest bin utilization
87.7% at (152.2, 122.2) um in the PACK distance tables.
