First placement
===============

Commit ``37475ad``, ``make repair`` from an empty ``build/flow``, 8 threads, about 12.5
minutes from synthesis through repair. Clocks are ideal and there are no parasitics yet.

Synthesis
---------

The first synthesis mapped adders as ripple chains, and the worst path before placement was
about -620 ps at SS. The synthesis script now maps wide adders as Kogge-Stone prefix adders,
multipliers by Booth recoding and adder trees, which brought the worst path before placement to
about -335 ps, in the code builder (``u_cb.u_tree``, ``u_cb.u_intake``, ``u_cb.u_tally``).

========================  ==========
figure                    value
========================  ==========
cells                     65,961
area with macros          24,450 um2
SLVT share                9.3%
clock gates               97
========================  ==========

Placement
---------

The floorplan gives a core of 202.23 x 234.63 um (height over width 1.160) at a starting
utilization of 0.520. Global placement is timing driven, the chains are stitched by location
(16 chains of 325 to 768 flops, chain 15 on ``ring_clk``), then detailed placement and repair
at SS with hold at FF.

::

  worst setup slack (ss) -0.4 ps
  total negative slack (ss) -0.7 ps
  worst hold slack (ff) 10.1 ps
  standard cells 70145, area 9980.3 um2
  Vt cells L 21332 R 45974 SL 2839, SLVT share 0.040

Before repair, global placement read -404 ps of worst slack. Repair closed it within the
-55 ps target for placed slack (5% of the period).

``make check-floorplan`` passed 23 checks: 934 of 934 M6 and 807 of 807 M7 reserved tracks
obstructed with no supply shape near them, 0 of 20,714 listed cells unpadded, pins on their
edges, macros legal. ``make early`` gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passing.

Not checked here: the power grid has had no DRC or IR-drop run, and the cells pack towards the
centre at a target density of 0.62, which leaves the prefix-store channel nearly empty and may
crowd routing.
