First sign-off pass
===================

Database: the routed block of the new RTL (commit ``fd1e344``), placed with the spread
placement (routability target 0.75, signals on M2 to M6), its detoured leaf clock nets routed
again by the leaf route stage without held trunks, then the threshold patch and fill; built
by ``make final`` (8 threads): the stages up to detailed routing with the flow of ``fff89aa``,
whose inputs to those stages equal those of ``6d02c10`` (their content keys matched, so make
did not run them again), and the leaf route stage, patch and fill with ``6d02c10``. Views were written by
``make views publish-views`` and committed at ``7819d17``; the full sign-off ran at that
commit: ``signoff run signoff/herse_henc.toml -j 14 --record`` (1,026 s), with the
project's own checks before it as ``make signoff`` runs them.

The database was built a second time from an empty build area: ``make final`` at ``dd4a6ad``
up to global routing, then ``make signoff`` (8 threads) at ``374750f``, whose stage inputs
equal those of ``6d02c10`` and whose views equal ``7819d17``'s (see "Rebuild from empty"
below).

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 18 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  crossings    5 of 5 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  placement    4 of 4 items passed, 354 s
    PASS  power        4 of 4 items passed, 410 s
    PASS  gatesim      22 of 22 items passed, 450 s
    PASS  electrical   13 of 13 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 466 s
    PASS  corners      11 of 11 items passed, 467 s
    PASS  slack        39 of 39 items passed, 468 s
    PASS  macros       23 of 23 items passed, 673 s
    PASS  constrained  19 of 19 items passed, 740 s
    PASS  exceptions   3 of 3 items passed, 740 s
    PASS  clocks       16 of 16 items passed, 740 s
    PASS  sdc          21 of 21 items passed, 740 s
    PASS  drc          3 of 3 items passed, 741 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  routing      6 of 6 items passed, 924 s
    PASS  rtl          7 of 7 items passed, 1026 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS herse_henc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (runs/signoff.csv)
--------------------------

- Setup: worst +0.601 ps (func, SS); hold: worst +0.546 ps (FF), +10.1 ps (TT). Every one of
  the 39 slack items passes; the margins are thin, and the flow's own figures after the
  threshold patch were +0.6 ps and +0.5 ps.
- Clock pin slew at TT: 33.8 ps worst (``u_pack.u_dist.g_bank[1].g_code[19].entry_q[6]``),
  0 of 12,471 flop clock pins over 60 ps. Port-register skew (func, SS, ``clk``) 44.0 ps
  against 55.5 ps.
- Worst data slew 315.4 ps at SS against 320 ps (``place11971/A``).
- Static IR drop: VDD 1.83% (12.8 mV at H0), VSS 1.20% (8.4 mV), against 2%.
- Power at the workload (TT): 71.55 mW, of which macros 54.9 mW.
- Throughput: 2,480 cycles a group against 2,500.
- Cells: 71,261 synthesized (65,630 logic, 12,471 registers), 80,528 placed cells in
  sign-off's count, 57.8% utilization of the frozen core; 487,838 um of signal wire.
- Mutants: 26 of 30 and 18 of 20 caught; the six survivors are those of the earlier runs.
- DRC: the deck ran on 101 of the die's 504 windows (sign-off's sample); 16,332 markers in 13
  rules that stock blocks also break are not judged.

The project's own checks on the same database (``make signoff``'s list): check-targets,
check-floorplan, scan-check (16 of 16 chains), four-state and every ``-bad`` case pass;
check-manufacturing fails on the clock trunks alone: TRUNK 189 pieces off M5/M6 (M4
83.6 um, M3 22.3 um, M2 0.1 um), TRUNK_SPACING 0, RESERVED 0 (274,551 M6/M7 shapes),
PADDING 0 (22,779 listed cells). That item stays in signoff/pending.

Manufacturability report of the hand-off (``build/flow/views/herse_henc_manufacturing.txt``,
written by ``make views`` from the signed-off database, flow of ``6d02c10``), its count lines
and verdict as printed::

    TRUNK 189 faults: 429 trunk nets, wire by layer M2 0.1 um, M3 22.3 um, M4 83.6 um, M5 5546.1 um, M6 3891.0 um; pin access within 0.50 um of a pin M2 162.0 um, M3 328.2 um, M4 521.7 um
    TRUNK_SPACING 0 trunk shapes under 2 times minimum spacing to a reserved track: M6 4409 checked; by layer and gap none
    RESERVED 0 shapes on reserved tracks: 274551 shapes on M6 M7 checked, every 4th track
    PADDING 0 unpadded sides: 22779 listed cells of 303 listed masters, 1 site each side
    FAIL manufacturability: trunk 189, trunk spacing 0, reserved 0, padding 0

Timing model check (``make model-check`` on the same database and the views of ``7819d17``):
418 arcs at each of SS, TT and FF, 0 of 21 port groups outside 3 ps or 2%; the largest
clock-to-output difference is 7.6 ps at SS (limit 11.1), 5.0 ps at TT (limit 8.1) and 3.5 ps
at FF (limit 6.5), each at ``scan_out[1]``.

Release run
-----------

``signoff run signoff/herse_henc.toml -j 12 --release --out build/signoff/release`` on the same
build at ``7819d17`` (1,355 s, while a second build ran beside it)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS herse_henc: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check gave the same verdict and figures as the run above (setup +0.601 ps, hold
+0.546 ps, 2,480 cycles, 71.554 mW).

Rebuild from empty
------------------

Every stage of the second build, from synthesis to fill, gave a file byte-identical to the
signed-off build's (``1_synth.v`` to ``6_final.odb``, compared by SHA-256); ``6_final.spef``
differs in its date line alone. ``make signoff`` then ran the project's checks and the
sign-off command to the end and
printed::

    SIGNOFF PASS herse_henc: 30 passed; not applicable: frozen, antenna, levels, faults

(``record`` compared the figures with the committed runs/signoff.csv: 17 of 17). Of the
project's checks, all passed but ``check-manufacturing``
(``FAIL manufacturability: trunk 189, trunk spacing 0, reserved 0, padding 0``), so the
target ended with ``make: *** [Makefile:379: signoff] Error 1``, as it should while that
item is open.
