Sign-off with the buffer patch in the flow
==========================================

Database: the routed block of the RTL of ``fd1e344``, built by ``make final`` (8 threads) with
the flow of ``bac075f``, which puts the buffer patch (``flow/eco_buffers.tcl``) between the
threshold patch and fill. The stages up to detailed routing were not run again (their
content keys equal those of the signed-off build of ``6d02c10``); the leaf route stage ran
again because ``36a2908`` moved a procedure it uses into ``flow/held_routes.tcl``, and gave
the same figures (66 leaves, 5,322.9 um of wire before and 2,833.7 um after, trunk pieces off
M5/M6 189 before and after). Views were written by ``make views publish-views`` and committed
at ``bac075f``; the project's own checks and ``signoff run signoff/herse_henc.toml -j 9
--record`` (1,293 s) ran at that commit, as ``make signoff`` runs them.

Stages after routing
--------------------

=========================================  ===============  ==============
stage (extracted, flow constraints)        setup (SS)       hold (FF)
=========================================  ===============  ==============
leaf route stage                           -4.3 ps          -9.9 ps
threshold patch (46 faster, 22 slower)     +0.6 ps          +0.5 ps
buffer patch (36 buffers, 72 nets)         +0.6 ps          +7.2 ps
=========================================  ===============  ==============

The buffer patch added 2 slew buffers and 34 hold buffers (hold margin 7 ps), no delay cell;
the 72 changed nets were routed again in 1,393 s with no router violation and no
``drt::check_drc`` fault on them, trunk pieces off M5/M6 stayed at 189, and its extraction
left no driver open beyond the routed database's 84.

Margins and correlation
-----------------------

The repair margins of each stage (flow/settings.tcl) and the worst slack that the stage's own
report gives (flow constraints, SS for setup, FF for hold; estimated wires up to global
routing, extracted wires after detailed routing), against sign-off's figures for the same
database:

=============================================  =====================  ==========  =========
stage (report)                                 margins setup / hold   setup (SS)  hold (FF)
=============================================  =====================  ==========  =========
placement repair (``place``)                   0 / 10 ps, slew 10%    +0.2 ps     +10.1 ps
clock tree (``cts``)                           0 / 10 ps              -5.7 ps     -21.6 ps
global route, before its repair                                       -71.5 ps    -37.4 ps
global route, after its repair                 0 / 10 ps              -1.0 ps     +9.9 ps
detailed and leaf route, extracted             none                   -4.3 ps     -9.9 ps
threshold patch (``eco``)                      0 / 3 ps               +0.6 ps     +0.5 ps
buffer patch (``eco_buffers``), fill           0 / 7 ps, slew 10%     +0.6 ps     +7.2 ps
sign-off ``slack``                                                    +0.6 ps     +7.2 ps
=============================================  =====================  ==========  =========

From the repaired global route to the extracted wires, setup lost 3.3 ps and hold 19.8 ps
(the port inputs also carry a 20 ps hold margin in the flow only). After extraction the
flow's figures equal sign-off's to 0.1 ps, so the patches on the routed database set the
final margins. The figures above up to detailed routing come from the reports of those
stages, which this build took over from the signed-off build of ``6d02c10`` with equal
inputs.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 25 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  structure    6 of 6 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  crossings    5 of 5 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  power        4 of 4 items passed, 474 s
    PASS  electrical   13 of 13 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 481 s
    PASS  corners      11 of 11 items passed, 482 s
    PASS  slack        39 of 39 items passed, 482 s
    PASS  exceptions   3 of 3 items passed, 713 s
    PASS  constrained  19 of 19 items passed, 713 s
    PASS  clocks       16 of 16 items passed, 713 s
    PASS  sdc          21 of 21 items passed, 713 s
    PASS  gatesim      22 of 22 items passed, 776 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  macros       23 of 23 items passed, 885 s
    PASS  routing      6 of 6 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  rtl          7 of 7 items passed, 1293 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS herse_henc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (runs/signoff.csv)
--------------------------

- Setup: worst +0.6 ps (func, SS, ``ln_lengths[3]`` to ``u_hdr.step_tail_extra[24]``), as
  before; the buffer patch repairs setup by sizing only and at a margin of 0.
- Hold: worst +7.2 ps at FF (``u_cb.u_tally.word_data[97]`` to
  ``u_cb.u_tally.special_done[5]``), +13.5 ps at TT, +21.5 ps at SS; it was +0.5 ps at FF on
  the database without the buffer patch.
- Clock pin slew at TT 33.8 ps worst, 0 of 12,471 pins over 60 ps; port-register skew
  (func, SS, ``clk``) 44.0 ps against 55.5 ps.
- Worst data slew 287.8 ps at SS against 320 ps (``_093007_/A1``).
- Static IR drop: VDD 1.83% (12.8 mV at H0), VSS 1.20% (8.4 mV), against 2%.
- Power at the workload (TT): 71.55 mW, of which macros 54.9 mW.
- Throughput: 2,480 cycles a group against 2,500.
- Cells: 71,261 synthesized; 85,186 standard cells on the routed database with taps (36
  more than before); 487,855 um of signal wire.
- Mutants: 26 of 30 and 18 of 20 caught, the same six survivors.

The project's own checks on this database: check-targets (SLVT 4.4% of 80,564 cells),
check-floorplan, scan-check (16 of 16 chains), four-state and every ``-bad`` case pass;
check-manufacturing fails on the clock trunks alone, as before: TRUNK 189, TRUNK_SPACING 0,
RESERVED 0, PADDING 0 (signoff/pending).

Timing model check (``make model-check`` on this database and the views of ``bac075f``): 418
arcs at each of SS, TT and FF, 0 of 21 port groups outside 3 ps or 2%; the largest
clock-to-output difference is 7.6 ps at SS (limit 11.1), 5.0 ps at TT (limit 8.1) and 3.5 ps
at FF (limit 6.5), each at ``scan_out[1]``.

Release run
-----------

``signoff run signoff/herse_henc.toml -j 7 --release --out build/signoff/release`` on the same
build at ``bfdcbc8`` (whose ``make final`` stages equal ``bac075f``'s; 2,068 s, beside two
other runs)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS herse_henc: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check gave the same verdict and figures as the run above (setup +0.6 ps, hold
+7.2 ps, 2,480 cycles, 71.554 mW). The release is tagged ``v1.1`` on ``bfdcbc8``.

The leaf route stage of this build gave a database byte-identical to the release 1.0 build's
(compared with ``cmp``).
