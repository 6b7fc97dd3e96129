Clock gates that drive their registers
======================================

The clock trunk rule binds every clock net that drives more than register clock pins. On the
release 1.2 database the tree stage built each of the 98 clock gates (all ICGx1) a subtree of
its own, a buffer at the gate and leaf buffers below it, so that every gate's output and the
net into its leaf buffers were trunk nets. In the PACK distance tables that meant 60 gates
with about 19 registers each, two trunk nets of their own per gate and 164 clock buffers in
three 10 um bins (runs/clock_leaf_slew.rst), the most crowded place of the block and the one
where the detailed router left most of its trunk jogs below M5.

Scheme
------

The clock tree stage (``flow/cts.tcl``) now finds the gates and their registers by query and
treats them in four steps:

- Each gate moves to the centre of its registers. With the tree's leaf slew (30 ps) annotated
  at its clock input, it takes the smallest master from ``clock_gate_masters`` (ICGx1 to
  ICGx8DC) that gives at most 56 ps at its registers' clock pins at SS on placement
  estimates. The flow holds SS to the 60 ps that sign-off allows at TT, and TT slew is about
  0.63 of SS in the gates' tables.
- Where no master meets that, a copy of the gate (same enable, test enable and clock) takes
  the registers beyond the median of the longer side of their box, and both halves are sized
  again. Where a half still fails, the copy goes and the gate keeps ICGx1 and a tree.
- The tree builder runs with the direct gates' outputs in its skip list, so it builds no tree
  below them, and balances the rest as before. It still pads some short branches with a delay
  buffer below the gate. Below a direct gate that buffer would make the gate's output a trunk,
  so the stage puts the registers back on the gate's output and removes it.
- The tree builder takes a direct gate's clock pin as a register's, so its registers would
  arrive one gate delay late. Each gate's clock pin moves up the tree, buffer level by buffer
  level, to the net whose arrival at SS puts its registers nearest the mean arrival of the
  clock's other registers. A buffer left without loads goes.

Gates
-----

Run at ``eb3cc30`` on the placed database of release 1.2's flow, rebuilt from a clean checkout:

=====================================  ========  =========================================
group                                  gates     result
=====================================  ========  =========================================
PACK distance tables, 19 registers     60        55 direct (39 ICGx8DC, 16 ICGx6p67DC),
                                                 5 split in two (ICGx4 and ICGx5)
COST accumulators, 17 registers        8         direct, ICGx6p67DC
COST run totals, 14 registers          8         direct, ICGx4
COST sum, 20 registers                 1         direct, ICGx4, ICGx5 on the built tree
HIST records, 41 registers             4         split in two (ICGx5, ICGx6p67DC)
CB, COST, HDR, HIST, PACK, PREFIX,     17        tree below the gate (77 to 640 registers;
RING, large groups                               ICGx8DC alone gives 113 to 875 ps)
=====================================  ========  =========================================

That is 90 gates that drive their registers (81 groups, 9 of them split) and 17 that keep a
tree. 41 of the 90 stay at the leaf-buffer level, 48 move up one level and one two. On the
built tree, two distance-table gates and the sum gate step up a master.

Clock tree database
-------------------

Before: the clock tree database of release 1.2's flow (``db2ee2a``, rebuilt from a clean
checkout). After: the same placed database through the new stage (``eb3cc30``). Latency at SS
on placement estimates with propagated clocks, before timing repair; registers grouped by the
gate above them (own script, not committed).

====================================  ===============  ===============
figure                                release 1.2      clock gates
====================================  ===============  ===============
trunk nets                            429              268
trunk pins                            2,318            1,916
clock buffers                         1,793            1,543
clock gates                           98 (ICGx1)       107
``clk`` latency, SS mean              393.8 ps         387.2 ps
``clk`` skew, SS                      94.6 ps          95.9 ps
``clk`` port registers to the mean    19.4 ps          22.1 ps
``ring_clk`` skew, SS                 21.0 ps          21.0 ps
free registers (6,304), mean          398.5 ps         394.6 ps
PACK distance tables (1,140), mean    432.6 ps         394.4 ps
  min to max                          396.0-446.1      375.1-405.0
COST accumulators (136), mean         391.5 ps         422.0 ps
COST run totals (112), mean           411.4 ps         432.5 ps
HIST records (164), mean              387.5 ps         414.8 ps
setup at SS after repair              -5.7 ps          -3.3 ps
hold at FF after repair               -21.6 ps         -19.9 ps
cells                                 84,418           84,091
bins over 70% utilization             22               21
worst bin                             89%              88%
====================================  ===============  ===============

The release 1.2 figures for the groups are read after timing repair, the new ones before it;
repair does not touch the clock network. The PACK tables now arrive with the free registers
instead of 34 ps after them. The small COST and HIST gates arrive 20 to 40 ps late: the level
choice could not bring them closer with whole buffer levels.

Global routing
--------------

=======================================  ===============  ===============
figure                                   release 1.2      clock gates
=======================================  ===============  ===============
extra rounds to clear overflow           158              3
overflow at the end                      0                0
wire                                     635,462 um       620,535 um
setup at SS before and after repair      -71.5, -1.0 ps   -51.8, -2.5 ps
hold at FF before and after repair       -37.4, +9.9 ps   -21.6, +9.9 ps
cells after repair                       85,150           84,593
=======================================  ===============  ===============

Detailed routing
----------------

Both databases routed with the flow's detailed route stage (8 threads) to 0 violations. The
manufacturability check of ``805b197`` (runs/trunk_exact.rst) and the clock inventory
(``scripts/clock_inventory.py``, ``make clock-inventory``) on the two routed databases:

=======================================  ===============  ===============
figure                                   release 1.2      clock gates
=======================================  ===============  ===============
trunk pieces below M5 (exact check)      7,129            5,907
  M4, M3, M2                             2,863, 2,110,    2,435, 1,761,
                                         2,156            1,711
clean pin stacks                         459              396
former count (0.5 um pin allowance)      189              121
trunk spacing, neighbours, reserved,     0                0
padding
trunk nets: root and branch buffers      305 (2,013 pins, 227 (1,764 pins,
                                         6,324 pieces)    5,543 pieces)
trunk nets: nets into gates              26 (111 pins,    24 (120 pins,
                                         310 pieces)      283 pieces)
trunk nets: gate outputs into buffers    98 (196 pins,    17 (34 pins,
                                         495 pieces)      81 pieces)
PACK tables (six bins, x 140 to 160 um,  138 trunk nets,  22 trunk nets,
y 110 to 140 um)                         198 buffers,     26 buffers,
                                         1,309 pieces     292 pieces
=======================================  ===============  ===============

A net is counted under the first kind that fits it, in the order of the table. In the PACK
tables the stray pieces fall by four fifths, with the trunk nets and buffers that the gates'
subtrees brought. Over the block they fall by a sixth: most strays are pin access at the leaf
buffers of free registers, where the router leaves M5, runs 0.1 to 0.6 um on M4 and drops to
the pin, and those buffers are as many as before. The bins with most strays after the change
are at x = 60 um, y = 80 um (123), x = 140 um, y = 120 um (121) and x = 160 um, y = 40 to
60 um (113, 86, 86).

The leaf route stage, started on the new database, found 31 of 1,384 leaf clock nets detoured
(longer than twice their pins' half perimeter and 40 um), against 66 of 1,464 on the release
1.2 rebuild; it had not finished at the time of this record.

Density
-------

The gates do not solve the crowding. The bin at x = 140 um, y = 120 um holds 36 of the 60
distance-table gates, because the centres of the tables' entries lie close together, and at
ICGx8DC (0.70 um2) they fill a quarter of the bin. Timing repair then adds hold buffers in the
same area and in the bins at x = 120 um, y = 160 to 180 um. After repair the worst bin is
88% and 21 bins are over 70%, against the 70% aim. Spreading the tables and the gates at
placement is still to do.

Not run
-------

The leaf route stage, the patches, fill, views and sign-off on this structure, so its timing,
clock pin slew and port skew after routing are not known yet. The release database stays the
one of release 1.2. Zero trunk pieces needs the pin access itself to change: a stack straight
down from M5 at each trunk pin.
