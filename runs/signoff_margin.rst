Sign-off with a setup margin from the threshold patch
=====================================================

Database: the routed block of the RTL of ``fd1e344``, built by ``make final`` (8 threads
in every routing and patch stage) with the flow of ``db2ee2a``. Only the patches changed from
``bac075f`` (runs/signoff_buffers.rst), so the stages up to the leaf route stage were not run
again. The threshold patch now speeds paths to a setup margin of 10 ps at SS, and runs its
setup passes again after its hold swaps: on the first try with the margin alone, the setup
passes reached 10 ps but the hold swaps then slowed several cells of one path, each checked
against the 15 ps guard before any of them changed, and left it at +0.6 ps again (that
database was not kept). The buffer patch's sizing keeps its own margin of 0, since a resized
cell's nets are routed again. Views were written by ``make views publish-views`` and
committed at ``db2ee2a``; the project's own checks and ``signoff run
signoff/herse_henc.toml -j 9 --record`` (1,378 s) ran at that commit.

Stages after routing
--------------------

=========================================  ===============  ==============
stage (extracted, flow constraints)        setup (SS)       hold (FF)
=========================================  ===============  ==============
leaf route stage                           -4.3 ps          -9.9 ps
threshold patch (157 faster, 22 slower)    +14.2 ps         +0.5 ps
buffer patch (37 buffers, 74 nets)         +13.8 ps         +7.2 ps
sign-off ``slack``                         +13.8 ps         +7.2 ps
=========================================  ===============  ==============

Threshold patch: 17 endpoints under 10 ps before the hold swaps (142 cells faster), 22 cells
slower for hold, then one endpoint again under 10 ps (15 cells faster). Buffer patch: 2 slew
and 35 hold buffers, no delay cell, 74 nets routed again in 1,194 s with no router violation
and no ``drt::check_drc`` fault on them; trunk pieces off M5/M6 189 before and after; no
driver left without parasitics beyond the routed database's 84.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 20 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 81 s
    PASS  crossings    5 of 5 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 387 s
    PASS  slack        39 of 39 items passed, 388 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  grid         7 of 7 items passed, 430 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  clocks       16 of 16 items passed, 737 s
    PASS  exceptions   3 of 3 items passed, 737 s
    PASS  sdc          21 of 21 items passed, 737 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  gatesim      22 of 22 items passed, 957 s
    PASS  macros       23 of 23 items passed, 984 s
    PASS  routing      6 of 6 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  rtl          7 of 7 items passed, 1378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS herse_henc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (runs/signoff.csv)
--------------------------

- Setup: worst +13.8 ps (func, SS, ``u_cb.u_tally.lane_byte[24]`` to
  ``u_cb.u_tally.small_count[457]``); it was +0.6 ps.
- Hold: worst +7.2 ps at FF (``hd_k_data[50]`` to the write data of K1), +13.5 ps at TT,
  +21.5 ps at SS.
- Clock pin slew at TT 33.8 ps worst; port-register skew (func, SS, ``clk``) 44.0 ps against
  55.5 ps.
- Worst data slew 287.8 ps at SS against 320 ps.
- Static IR drop: VDD 1.83% (12.8 mV at H0), VSS 1.20% (8.4 mV), against 2%.
- Power at the workload (TT): 71.55 mW, leakage 1.26 mW (1.26 mW before the margin).
- Throughput 2,480 cycles a group; 85,187 standard cells on the routed database with taps,
  SLVT 4.4% of sign-off's 80,565 cells; 487,859 um of signal wire.
- Mutants: 26 of 30 and 18 of 20 caught, the same six survivors.

The project's own checks on this database: check-targets, check-floorplan, scan-check (16 of
16 chains), four-state and every ``-bad`` case pass; check-manufacturing fails on the clock
trunks alone, as before: TRUNK 189, TRUNK_SPACING 0, RESERVED 0, PADDING 0 (signoff/pending).

Timing model check (``make model-check`` on this database and the views of ``db2ee2a``):
418 arcs at each of SS, TT and FF, 0 of 21 port groups outside 3 ps or 2%; the largest
clock-to-output difference is 7.6 ps at SS (limit 11.1), 5.0 ps at TT (limit 8.1) and 3.5 ps
at FF (limit 6.5), each at ``scan_out[1]``.

Release run
-----------

``signoff run signoff/herse_henc.toml -j 12 --release --out build/signoff/release`` on the same
build at ``621ff6c`` (whose flow and views equal ``db2ee2a``'s; 1,166 s, beside a CI run)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS herse_henc: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check gave the same verdict and figures as the run above (setup +13.8 ps, hold
+7.2 ps). The release is tagged ``v1.2`` on ``621ff6c``. Not repeated for this database: a
rebuild from an empty build area.
