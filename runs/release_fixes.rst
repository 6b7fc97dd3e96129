Group opening, ring reset status and shift-mode timing
======================================================

Three faults of the signed-off design were mended in one change set, so that the block is
laid out once: the settings copy and open state of a group, the first status after a ring
reset, and the shift mode's constraints. The throughput check was restored in the same set
(runs/throughput.rst); its miss is listed, not mended.

Group opening
-------------

ING kept one applied settings copy and applied new settings whenever no group was open on the
take side of its two-entry skid buffer. A group's first well-formed token is accepted at the
port and then waits in that buffer while its token bank is not released, at a group's first
window while the next histogram bank is not free, or behind a malformed token. Settings that
reached the core in that wait were applied, so the group opened with them, and with enable 0
applied the waiting token was never taken and ``tok_ready`` stayed low until enable 1.

Each skid entry now keeps the settings that the core held at its handshake, and the group
copy is loaded from the opening token's entry. An entry taken under enable 0 follows the
core's settings until enable 1 arrives, so the tokens taken after a group closed under enable
0 still wait for enable 1. An opening token held under enable 1 keeps ``tok_ready`` running
like an open group. ``cfg_update`` is no longer used and left the ring core.

The bench run ``open_group`` writes settings through the ring while stream 3's first token
waits for its token bank, at the first ring edge after that token's handshake, and asserts
when the write reached the core::

    handshake at clk edge 6461, update at 6467, settings in the core by 6471,
    tok_ready low since 6463, 1 handshakes since the opener

==============================================  ===============================  ==========
check                                           RTL before                       mended
==============================================  ===============================  ==========
settings A, then B while the first token waits  FAIL: output word 78 differs     PASS
                                                (one block under B)
enable 0 while the first token waits            FAIL: group not closed 6,000     PASS
                                                edges after the update, 514 of
                                                its tokens taken
==============================================  ===============================  ==========

Status after a ring reset
-------------------------

The core publishes a status word when its request and the ring's acknowledge are both low,
and holds the request until it sees the acknowledge. A ring reset clears the ring's
acknowledge but tells the core nothing, so the request that was up through the reset was
copied by the ring's first handshake after it, with a word taken before or during the reset.

The ring now acknowledges the first request after a ring reset without copying it. The core
takes its next word only after it has seen that acknowledge fall, so the copy holds its reset
value until a word taken after the reset ended. The ``ring`` bench run now resets the ring for
1, 5 and 100 ring cycles in token traffic that counts ``accepted`` up once a ``clk`` edge,
captures at ring edges 1 to 12 after each end at three ``clk`` phases, and dates every
snapshot against the bench's own edge count. Before the mend it failed::

    capture at edge 4 after the end: snapshot taken before the ring reset ended
    (6.76 ring periods old, the end 4.00 before the capture)

After it, edges 1 to 9 read the all-zero status and edge 10 on read the core's, 3.6 to 3.9
ring periods old at edge 10, for ``clk`` periods of 0.93 to 1.37 ns. The interface note's
ring reset table gives edge 10.

Shift mode
----------

The shift SDC held ``scan_en`` at 1 by case analysis. OpenSTA passes no rising clock edge
through a kit clock gate whose test enable is held at 1, so no register behind a
``henc_clock_gate`` had a shift-mode path, and ``scan_en`` itself was timed in no mode.
``scan_en`` is now an input under the 4 ns scan budget against both clocks. Its paths into the
other clock's registers are crossings, bounded by ``set_max_delay`` of the scan budget plus
1,110 ps with ``-ignore_clock_latency`` and no hold relation. The first version cut them with
false paths, and the early sign-off run failed on it::

    FAIL  constrained  18 of 19 items passed, 197 s
        fail crossings/shift: clk to ring_clk: no bound on the paths to
        u_ring.settings_request$_SDFFE_PN0P_/SE, ... and 326 more; ring_clk to clk: no bound
        on the paths to _128292_/SE, _128293_/SE and 12287 more

With the bound it passes (``constrained`` 19 of 19, ``exceptions`` 3 of 3, ``sdc`` 21 of 21).
The flow frees ``scan_en`` in its own constraints, and its port hold margin now adds the
margin with ``-add_delay``, since without it the margin replaced the ``ring_clk`` budget.

``scripts/shift_paths.tcl`` reads a database with one shift SDC and reports the paths into one
register behind a clock gate, a PACK distance table flop
(``u_pack.u_dist.g_bank[0].g_code[0].entry_q[0]``). On the filled database of this change
set with its SPEF:

==================  ===================  ==============================================
SDC                 paths (SS; FF)       worst into that register
==================  ===================  ==============================================
``scan_en`` at 1    0 setup, 0 hold;     none: "No paths found."
                    0 setup, 0 hold
``scan_en`` input   4 setup, 3 hold;     setup: SE +693.1 ps (SS, the crossing bound from
                    4 setup, 3 hold      the ``ring_clk`` budget), D +9,443.7 ps; hold:
                                         SI +66.3 ps (FF)
==================  ===================  ==============================================

Sign-off's shift mode passes setup and hold at SS, TT and FF (``slack`` 39 of 39 items, both
modes); its worst shift-mode slack is setup +234.7 ps at SS and hold +7.0 ps at FF, the same
hold path as the functional mode's.

SRAM clocks in the clock tree stage
-----------------------------------

The first layout run of this change set stopped in global routing::

    [INFO RSZ-0032] Inserted 1015 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.

The hold repair had put most of those buffers on the prefix stores' 256-bit write data,
because the prefix store's clock arrived 115 ps after the clock mean at FF (327.2 ps against
212.6 ps). Only gated registers sit along the top edge, where the SRAM clock pins are, so the
nearest register leaf of the SRAMs' own clock lay 90 um from the pin. The SRAM buffer beside
the pin hung on that leaf's parent net through a 120 um wire, which took 113.7 ps through one
BUFx12 at FF. The clock tree stage now gives each SRAM buffer a feed buffer beside the driver
of the tree level whose arrival at SS puts the SRAM clock pin nearest the clock mean, so the
long wire hangs on the feed alone.

===================================  ========================  ========================
SRAM clock pin at SS (mean 362.8)    feed on the leaf's        feed moved up
                                     parent net                 (levels)
===================================  ========================  ========================
``u_prefix.u_copy0`` ``clk``          458.6 ps                  389.4 ps (2)
``u_prefix.u_copy1`` ``clk``          459.2 ps                  411.1 ps (2)
``u_tstore.u_bank0`` ``clk``          482.3 ps                  397.7 ps (3)
``u_tstore.u_bank1`` ``clk``          506.0 ps                  373.5 ps (4)
``u_ktable.u_bank1`` ``clk``          455.5 ps                  395.8 ps (2)
``u_ktable.u_bank0`` ``clk``          412.9 ps                  369.8 ps (1)
``u_cb.u_work`` ``clk``               411.9 ps                  375.6 ps (1)
``u_hist`` banks, four pins           395.5 to 396.3 ps         362.6 to 365.9 ps (1)
===================================  ========================  ========================

With it global routing cleared after 4 extra rounds, and its repair ended at setup -0.3 ps
(SS) and hold +9.2 ps (FF) with 85,033 cells.

Found and not mended here: the clock tree stage moves each direct clock gate's clock pin up
to the tree level that balances its registers, and on this placement 25 PACK gates landed on
one delay buffer's net and 24 COST and HIST gates on another. Their clock inputs then see 150
to 250 ps of slew at SS on placement estimates, the gates take 70 to 90 ps, and neighbouring
PACK registers on one scan chain differ by up to 120 ps. The stage's hold repair inserted
1,078 buffers and stopped at -56.7 ps; global routing's repair cleared it.

Leaf route stage
----------------

Detailed routing ended with no violation. The leaf route stage found 23 of 1,382 leaf clock
nets detoured and routed them again (wire 1,631.8 um before, 1,593.2 um after, 20 still over
the detour limit), and then the fresh rule check of the leaves' area stopped it::

    LEAF CHECK 6_2_leaf: 51 violations in the leaves' area (Lef58EolKeepOut 31, Corner Spacing 9, ...)
    Error: leaf_check.tcl, 62 the leaf route stage added violations: Corner Spacing 8 to 9

The new fault is an 8 x 18 nm corner spacing on M2 between a PACK leaf clock net that the
stage routed again (``u_pack.u_dist.g_bank[0].g_code[14].entry_clk``) and a signal net. The
patch router's own rule check had listed it, but the patch read each fault's net names as a
Tcl list, which drops the backslashes of escaped names, so the fault matched none of the nets
it had routed and no second pass was made. It now reads them as words.

Layout run
----------

``make final`` at ``127cfa8`` (8 threads) from synthesis to fill, stage by stage (run table,
runs/runs.csv):

=======================  ===========  ==========  ========  ==============================
stage                    setup (SS)   hold (FF)   cells     note
=======================  ===========  ==========  ========  ==============================
synthesis                                         71,703    SLVT 9.3% of the netlist
placement and repair     +0.1 ps      +10.5 ps    75,457    start utilization 53.6%
clock tree and repair    -3.2 ps      -56.7 ps    83,883    1,078 hold buffers
global route and repair  -0.3 ps      +9.2 ps     85,033    4 extra rounds, no overflow
detailed route                                    85,033    0 violations
leaf route stage                                  85,033    23 leaves routed again; fresh
                                                            check passes
threshold patch          +10.8 ps     +3.0 ps     85,033    46 cells faster, 26 slower
buffer patch             +10.8 ps     +7.0 ps     85,167    134 cells, 266 nets routed again
=======================  ===========  ==========  ========  ==============================

The exact manufacturability check finds 5,712 trunk pieces below M5 on the detailed-routing
database and the same 5,712 on the filled one (M4 2,316, M3 1,750, M2 1,646; 249 trunk nets),
against 7,129 on release 1.2's wiring; trunk spacing, trunk neighbours, reserved tracks and
padding are 0. Its damaged copy fails with every count higher.

Sign-off
--------

``signoff run signoff/herse_henc.toml --record -j 10`` on that build, with the views published
(``make views``, ``make publish-views``)::

    OPEN  goals        2 of 3 items passed
        fail bench_group_cycles: 2553 (at most 2500) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_group_cycles=2553 ... power_mw=71.377 period_ns=1.11 setup_slack_ns=0.010791
    hold_slack_ns=0.006993 ...
    SIGNOFF OPEN herse_henc (not signed off): 28 passed; open: goals; not applicable: frozen,
    antenna, levels, faults, record

Every other check passes: ``slack`` 39 of 39 (setup +10.8 ps at SS and hold +7.0 ps at FF,
both between flops; the worst setup at an SRAM pin is +14.4 ps, an estimate), ``clocks`` 16 of
16 (worst flop clock pin slew 54.2 ps at TT against 60 ps, in the PACK distance tables;
port-register skew 16.2 ps at SS), ``electrical`` 13 of 13, ``ir`` (VDD 1.83%, VSS 1.22%),
``power`` (71.4 mW at TT), ``drc``, ``lvs``, ``routing``, ``rtl`` 7 of 7, ``gatesim`` 24 of
24, ``bench`` 16 of 16, ``coverage`` (99.6% lines, 98.8% branches), ``mutants`` (26 of 30, 18
of 20), ``constrained``, ``exceptions`` and ``sdc``.

The project's own checks on the same build: ``check-targets`` (SLVT 4.2% of 80,545 cells,
frozen outline), ``check-floorplan``, ``scan-check`` (16 of 16 chains), ``four-state`` and
``model-check`` (418 arcs at each corner, 0 of 21 groups outside 3 ps or 2%, largest
clock-to-output difference 7.6 ps at SS) pass, each ``-bad`` target fails on its damaged
input as it must, and ``check-manufacturing`` fails on the trunk count alone.

``make clock-inventory`` on the filled database: 249 trunk nets (213 branch, 19 into gate
inputs, 17 gate outputs), 1,525 clock buffers, and 22 bins of 10 um above 70% utilization,
the worst 89.7% at (142.2, 122.2) um in the PACK distance tables.

Not checked: the chip's flat timing was not run.
