Release database: full grid, code builder change, emit resets
=============================================================

The database of this record is built from RTL commit ``755126d`` (the code builder throughput
change and the four-state resets of the CB emit on top of the frozen RTL) with the flow of
commit ``3796b13``, each stage on 8 threads. It is the first database with the full power
grid of ``flow/pdn.tcl`` (stacks on every rail and macro pin shape at each M9 crossing, M9
pitch 7.68 um), the port hold margin and the slew and capacitance margins of the repair
stages.

Stages
------

=================  ==========  ==========  ==========  =======  ==============================
stage              setup (SS)  TNS (SS)    hold (FF)   cells    note
=================  ==========  ==========  ==========  =======  ==============================
synthesis                                              71,133   9.3% SLVT, 12,467 flops
placement, repair  +0.1 ps     0           +10.0 ps    75,356   ideal clocks, 53.5% start
clock tree         -5.4 ps     -22.8 ps    -26.1 ps    84,661   estimated wires
global route       -30.2 ps    -819.3 ps   +10.0 ps    85,380   0 overflow, port margin in hold
detailed route     -34.7 ps    -722.5 ps   -0.7 ps     85,380   extracted, 0 violations
threshold patch    +4.6 ps     0           +3.0 ps     85,380   extracted
=================  ==========  ==========  ==========  =======  ==============================

Hold at placement, clock tree and global route is read with the port hold margin of 20 ps
(flow only), so the port paths carry 20 ps more than the figure; the routed database is read
with the sign-off constraints. Detailed routing took 38 minutes (violations by iteration
25,621, 2,905, 1,774, 51, 0) for 483,112 um of wire and 868,953 vias: M2 114,044 um, M3
221,917, M4 89,483, M5 44,001, M6 12,668 and M7 996. The threshold patch made 377 cells
faster for 48 failing setup endpoints and 12 cells slower for 6 hold endpoints.

Global routing and the grid stacks
----------------------------------

The first global route of this netlist (flow of ``06dbde7``) needed every one of its 50
congestion iterations, dropped the spacing rule of ten trunk nets (GRT-0273), and sent the
leaf clock net of one PACK distance-table gate round the clock-gate cluster near
(150, 130) um: 282 guides for pins that span 16 x 6 um, 66 fF and 340 ps of wire at FF::

    380.8  615.5 ^ u_pack.u_dist.g_bank[1].g_code[21].entry_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -386.4   slack (VIOLATED)

Hold read -417 ps before repair, repair left -318 ps, and three of repair's wire buffers
over P0/P1 lay beyond the legalizer's default reach (DPL-0036), which stopped the stage. A
second run with M2 and M3 at an adjustment of 0.15 read -366 ps before repair and -213 ps
after it, with setup at -168 ps.

The same clock-tree database routed globally with the grid's 429,292 stack shapes on M3 to
M7 (and their V2 to V7 cuts) removed needed no extra iteration, and the clock net took 80
guides. The stacks take 1 to 2% of the M3 to M5 track length (specification, Power grid),
but the global router charges each small shape against its whole gcell edge. The stage now
sets the stacks aside for global routing and repair and restores them before writing the
database, and stops unless the restored shapes equal the ones set aside::

    GRID stacks set aside: 429292 shapes
    GRID stacks restored: 429292 shapes

That run needed 25 extra iterations (the former grid's run 5), dropped no spacing rule, and
read hold -35.6 ps before repair, as the former grid's run did (-37.6 ps).

Sign-off
--------

The full ``signoff run`` (14 jobs, about 16 minutes) on the filled database, first at commit
``de4bfe5``::

    SIGNOFF FAIL herse_henc (not signed off): 27 passed; failed: rtl, clocks; not applicable: frozen, antenna, levels, faults, record

``rtl`` failed on 30 ``less`` registers of the header builder, whose next states differ only
through four ``key_symbol`` bits that exist in the RTL alone: the builder loads rank r with
``symbol_index + r`` in one cycle, so synthesis takes some bits of ranks 1 to 3 as equal or
inverted bits of rank 0 and drops those flops. Gate simulation (22 of 22) and equivalence
with the synthesized netlist pass. The configuration now lists ``key_symbol`` as recoded by
synthesis (``[[retimed]]``), so what it feeds rests on the check's random runs. ``clocks``
failed on 9 flop clock pins of one PACK distance-table gate's leaf, at up to 70.9 ps against
60 ps at TT::

    fail slew/func/TT: 70.874 ps (at most 60), u_pack.u_dist.g_bank[0].g_code[29].entry_q[16]$_DFF_P_/CLK; 9 of 12471 pins over

The leaf's driver switches in 13 ps and the net holds 17 fF, so the slew comes from the
wire to the far pins, in the clock-gate cluster that global routing found crowded. It is
pending; the cure lies in that cluster's placement.

The second run, at commit ``d0239c6`` with ``--record``::

    SIGNOFF FAIL herse_henc (not signed off): 27 passed; failed: rtl; open: clocks; not applicable: frozen, antenna, levels, faults, record

``rtl`` stopped with an error: nothing behind the recoded ``key_symbol`` registers changed in
the check's random cycles, so the ``less`` registers could not be compared that way. The
entry was taken out again, and ``rtl`` stays open until synthesis keeps those flops.
``clocks`` is pending and reads as open.

=====================  =========================================
figure                 value
=====================  =========================================
setup slack            +4.6 ps
hold slack             +3.0 ps
static drop            VDD 1.83% (12.8 mV), VSS 1.18% (8.2 mV)
power                  71.5 mW at TT
wire                   483,112 um
cell area              11,576 um2
=====================  =========================================

Own checks on the same database: reserved tracks 0, padding 0, trunk 159 pieces off M5/M6 and
36 trunk shapes on M7 beside reserved tracks (fails, pending), SLVT 4.2%, frozen outline,
floorplan 25 of 25, scan shift 16 of 16 chains, four-state pass, timing model 418 arcs at
each corner with no group outside the limit. Each ``-bad`` case failed as it should. The
own drop estimate on the placed database gave VDD 1.84% and VSS 1.69%, against sign-off's
1.83% and 1.18% on the routed one.
