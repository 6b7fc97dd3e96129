Manufacturability check made exact
==================================

Two parts of ``check-manufacturing`` were kinder than the trunk rule. Trunk wire below M5
within 0.5 um of a pin of its net did not count (``clock_pin_access_um``), a figure that was
chosen, not derived. On the release 1.2 database that excused 521.7 um of trunk M4 and
328.2 um of M3, and many of the excused pieces were routed wire, not landings (251 M4 pieces
longer than 0.5 um). Double spacing was checked only as the rule carried by each trunk net and
as the gap to the reserved tracks.

The check (``scripts/check_manufacturing.py``, ``805b197`` and ``6dc7c29``) now derives the
landing length of a via stack on M2, M3 and M4 from the kit and the block's track grids, and
counts every wire piece below M5 that is not part of a straight stack from M5 down to one pin
(specification, Trunk landings and spacing). It reads the router's patches from the wire's
opcodes, which the path iterator skips, and it measures every trunk M5 and M6 shape against
every shape of another net on its layer (``TRUNK_NEIGHBOUR``). The check takes about a minute.

Counts
------

On the detailed-routing database of the release 1.2 flow (``db2ee2a``), rebuilt from a clean
checkout of ``a823dd6``. The former check gives on it exactly the figures of the released
database (189 pieces, M3 22.3 um, M4 83.6 um), so its trunk wiring is the released one; the
database of the next stage of the same rebuild, after the leaf route stage, gives the same
counts under both checks (7,129 and 189). The filled database of the same rebuild
(``6_final.odb``, after the threshold patch, the buffer patch and fill) gives the same figures
under the exact check: 7,129 pieces (M4 2,863, M3 2,110, M2 2,156), and trunk neighbours,
trunk spacing, reserved tracks and padding 0. A damaged copy of it fails with every count
higher (7,131 trunk pieces, the others 1).

=================  =======================================  =========================================
count              former check                             exact check
=================  =======================================  =========================================
TRUNK              189 pieces (M4 83.6 um, M3 22.3 um,      7,129 pieces (M4 2,863 / 630.3 um,
                   M2 0.1 um)                               M3 2,110 / 340.6 um, M2 2,156 / 190.5 um);
                                                            459 clean pin stacks
TRUNK_SPACING      0                                        0 (4,595 M6 trunk shapes)
TRUNK_NEIGHBOUR    not checked                              0 (9,094 M5 and 4,595 M6 trunk shapes
                                                            against 348,192 shapes of other nets)
RESERVED           0                                        0
PADDING            0                                        0
=================  =======================================  =========================================

Derived landing lengths: M2 0.046 um, M3 0.052 um, M4 0.087 um. The strays are mostly pin
access: the router leaves M5 above a pin, runs 0.1 to 0.6 um on M4, and drops to the pin
with its own M3 and M2 pieces, so one access gives three or four stray pieces. With the same
grouping the former 0.5 um allowance would count 241 pieces (it read no patches before).

Planted faults
--------------

``make check-manufacturing-bad`` on a copy of the same database: the damaged copy fails, and
each count rises (TRUNK 7,129 to 7,131, TRUNK_SPACING, TRUNK_NEIGHBOUR, RESERVED and PADDING 0
to 1). The 0.2 um M4 jog beside a pin of ``clknet_3_2_0_clk_regs`` is listed among its net's
strays, and the signal wire at single spacing (24 nm) from ``clknet_6_20__leaf_clk_regs`` on
M5 is counted. The former check, run on the same damaged copy, counted the jog as pin access
and had no count for the wire beside the trunk.
