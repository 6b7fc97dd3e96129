Buffer patch with incremental routing
=====================================

The patch stage of the flow (``make eco``) mends the routed database by threshold swaps only,
which keeps every routed wire valid but cannot add delay: the frozen RTL's database kept a
hold miss of 6.1 ps on a path that is one port buffer (runs/route_frozen.rst). ``make
eco-buffers`` adds buffers and delay cells after the swaps and routes the changed nets
again. It was run on a routed database of the same RTL with the former grid (4 threads) and
is not yet part of the flow.

Stage
-----

``flow/extract_check.tcl`` extracts the routed database in a session of its own, prints the
extracted timing, and lists the drivers whose parasitics are missing or partial.
``flow/eco_buffers.tcl`` then reads that SPEF for both corners, makes the threshold swaps,
records every cell's place, orientation and master and every net's pins, removes the
fillers, and inside ``global_route -start_incremental`` runs ``repair_design``, setup repair
by sizing and threshold only (buffering stopped on RSZ-0074), ``repair_timing -hold``, and a
delay cell (HB2xp67) in front of each endpoint still short of the margin where its setup
slack covers the cell. Unchanged cells are locked through ``detailed_placement``. Each net
whose pins changed or whose cells moved loses its wire, global routing ends, and the
detailed router routes in passes with the trunks within 3 um of a changed net held as
special nets (``flow/held_routes.tcl``). The stage stops on any router violation, on a
``drt::check_drc`` marker that involves a changed net after its retries, on a changed net
without wire, on any change to the 398 trunk wires, and on antenna faults. A second
extraction of the patched database fails on any driver whose parasitics the routed database
had complete.

Results
-------

Flow constraints, extracted wires:

=====================================  ================  ==========
step                                   setup (SS)        hold (FF)
=====================================  ================  ==========
routed database                        -35.2 ps (-370)   -1.3 ps
after swaps (249 faster, 16 slower)    +7.0 ps           +3.2 ps
after the edits (estimate)             +7.0 ps           +7.0 ps
=====================================  ================  ==========

With a buffer hold margin of 7 ps the edits fixed one slew fault with 2 buffers and 70 hold
endpoints with 71 hold buffers; no delay cell was needed. 73 new cells moved 49 um in all, and
145 nets were routed again: 6 minutes before routing, 20 minutes for the first routing pass,
router violations 160 to 0 in one iteration.

``drt::check_drc`` over the die found 325 markers after the first pass against 326 on the
routed database before any change (the router's own count was 0 on both; sign-off's routing
check leaves out the markers at the checker's tile edges). Four were new, all on one
rerouted net on M3 (end-of-line keep-out and spacing), and the retry that routed that net
again left the same four, so the stage would stop. Five markers that were there before
disappeared on two trunk nets that were not held: the router's first pass mends faults
anywhere on the die, so trunks further than 3 um from a changed net can still change.

Not run
-------

After that run the stage was cut to start from the threshold patch's database
(``6_2_eco.odb``) instead of repeating the swaps; the script in this form has not been run.

Hold and setup by corner and mode on a patched database, and any sign-off check: no patched
database passed the stage's own checks. The DRT-1231 retry and the delay-cell step ran only
on a small test design, where the open, rule and trunk checks were each seen to fail on a
damaged input. The margin of 7 ps was chosen to exercise the buffer path, not derived from
the correlation of the flow's figures with sign-off's.

Run on the signed-off database
------------------------------

Changes first: the stage holds no trunk (``eco_trunk_reach_um 0``), because the router does
not check corner and end-of-line spacing against a trunk held as a special net (found in the
leaf route stage, runs/clock_leaf_slew.rst), which fits the four faults of the run above; the
check that every trunk wire stays unchanged is replaced by the count of trunk pieces outside
M5/M6, which may not rise, since the router rewrites the wire records of every trunk it does
not hold; and ``flow/extract_check.tcl`` now knows the patched stage's name (it stopped on it).

Run with the flow's scripts at the head of this change, on the threshold patch's database of
the signed-off build (flow of ``6d02c10``), 5 threads, in a scratch build area:

- Edits: 2 slew buffers and 34 hold buffers (31 hold endpoints at the 7 ps margin), no delay
  cell; 36 cells added, 72 nets routed again.
- Detailed routing: 202, 62, 15, 10 and 0 violations, 1,879 s; the design rule check found no
  fault on a rerouted net or a new cell, so no retry; trunk pieces outside M5/M6 189 before
  and after; no antenna fault.
- Extracted timing of the patched database (``flow/extract_check.tcl``): setup +0.6 ps at SS,
  hold +7.2 ps at FF (+0.5 ps before), and no driver left without parasitics beyond the
  routed database's 84.

Not run: fill, views and sign-off on the patched database. The release database does not use
the buffer patch, so the stage is still not part of ``make final``.
