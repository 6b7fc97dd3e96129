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

``make final`` at ``74c0ba4`` (8 threads), from synthesis:

=======================  ===========  ==========  ========  ==================================
stage                    setup (SS)   hold (FF)   cells     note
=======================  ===========  ==========  ========  ==================================
synthesis                                         71,943    SLVT 9.3% of the netlist
placement and repair     -1.7 ps      +10.2 ps    75,970
clock tree and repair    -2.5 ps      -43.2 ps    83,961
global route and repair  -17.5 ps     +9.8 ps     84,885    no overflow; worst path into the
                                                            prefix store's write data (SRAM
                                                            pin, estimate)
detailed route                                    84,885    0 violations
leaf route stage                                            stopped: 162 violations
=======================  ===========  ==========  ========  ==================================

The leaf route stage found 22 of 1,383 leaf clock nets detoured. Routed inside the boxes of
their pins, they left 162 violations (shorts 90, end-of-line keep-out 60) that did not change
from the router's 1st iteration to its 64th::

    [INFO DRT-0199]   Number of violations = 162.
    Error: leaf_route.tcl, 114 162 routing violations after the patch, see reports/leaf_drc.rpt

The faults lie where the boxes of several leaves overlap: the eight COST accumulator leaves,
whose gates stand in one column at x = 83 um and whose boxes all cover about (79, 120) to
(87, 136) um, and PACK distance-table leaves of bank 0 around (140, 112) to (161, 134) um.
The stage now caps its box pass at 20 iterations; the leaves that are still in violations
then get their global route guides back and are routed again with the other nets of those
violations, so they keep a detour rather than a fault (``leaf_route_end_iter``,
flow/leaf_route.tcl).

Not done: the stage with this fallback had not finished when this record was written, so the
downstream stages, the views, the sign-off run and the project's own checks have not been
run on the mended RTL. The database of ``127cfa8`` (runs/release_fixes.rst) has the former
RTL and the fault.
