Throughput of the workload run
==============================

The bench's workload run sends 12 groups of 2,048 tokens back to back, with blocks of 120 to
220 used literal/length symbols, split at every window edge from 0 to 6 and as (0..0)(1..7)
three times. We ran it on the RTL at 16 lanes and 1.11 ns, with ``+verbose`` for the group
starts. The output is correct, and the period misses the goal of 2,500 cycles::

    test workload case workload traffic full seed 1 period 1.110 ns: 24576 tokens, 3928 words, 0 events, 1 streams
    group 2 of stream 0 starts at cycle 5668, 2048 after the previous
    group 3 of stream 0 starts at cycle 8574, 2906 after the previous
    group 4 of stream 0 starts at cycle 10733, 2159 after the previous
    FIGURE group_cycles 2906
    FIGURE cycles 38377
    BENCH PASS

The period from each group's start to the next group's start:

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
group      0      1      2      3      4      5      6      7      8      9      10
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
cycles     2,127  2,048  2,906  2,159  2,831  2,208  2,752  2,250  2,769  2,268  2,726
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Diagnosis
---------

We traced the same case with prints on the handshakes between the units (count requests,
first and last length beats, hand-offs to PACK, bank releases). The trace is a local build of
the bench and is not kept. Group 0, one block of 168 symbols and 17 header words::

    EV 3618 last_token 2047
    EV 3807 count_request 0 7
    EV 4122 first_beat
    EV 4315 last_beat
    EV 4459 handoff
    EV 6525 t_release

Group 0's O (bank release less last token less 2,048) is 859. Group 1 started right behind
group 0, so group 2's tokens waited for bank 0 for the whole of that O, and the period from
group 2's start to group 3's is 2,047 + 859 = 2,906. The figure is therefore set by a
one-block group, not by a split. Because the two token banks each take a group every
4,096 + O cycles, the periods then alternate long and short. With the same O for every group
the largest single period is 2,047 + O, so at the planned O = 900 the figure would read 2,947.
The mean period is 2,048 + O/2, about 2,504 on this run (O from 859 to 970, mean 912), and the
largest mean of two consecutive periods is 2,533, set by group 1.

Against the plan, group 0's steps are:

======================================  ======  ==========  ==========
step after the last token               plan    model       traced
======================================  ======  ==========  ==========
pricing, split, count request           175     189         189
CB front end, to the first beat         272     318         315
CB emit, 158 length beats               84      193         193
HDR, last beat to hand-off              140     144         144
PACK, header words and end-of-block     120     18          18
O                                       791     862         859
======================================  ======  ==========  ==========

The CB front end (count read 24, four-lane tally about 80, merge n + 10 to 25, walk about 32)
has about 136 fixed cycles, against the plan's 20. The emit streams all 158 beats whatever n
is, and HDR builds the code-length code only after the last beat. The header emission is far
shorter than planned and hides part of this.

Two blocks add a stall when the first block is one window. HDR holds one block, so block 2's
lengths start only after block 1's hand-off, and its header is ready 338 cycles later, while
PACK finishes block 1 (256 tokens) in about 275. Group 1, (0..0)(1..7)::

    EV 6526 handoff
    EV 6533 first_beat
    EV 6726 last_beat
    EV 6801 k_release
    EV 6872 handoff

PACK released block 1's table at 6801 and waited until 6872. Group 1's first hand-off also
waited 40 cycles for PACK to finish group 0, which is why its last beat to hand-off read 184
cycles. That figure is a PACK wait, not HDR time. HDR itself took 142 to 146 cycles wherever its
hand-off did not wait for PACK.

Fix
---

The changes below would shorten O. The gains are estimates from the stage counts and have not
been run.

==========================================================  =========  ==============
change                                                      one block  one-window
                                                                       first block
==========================================================  =========  ==============
CB tally at eight lanes                                     about -36  about -36
distance code built beside the literal/length emit          about -18  about -18
HDR takes block 2's lengths while it finishes block 1       0          -60 to -65
tally the count words as PFX sends them, as planned         about -24  about -24
==========================================================  =========  ==============

The third change needs a second length store in HDR, so that block 2's lengths can stream in
while block 1's code-length code and header words are made. With all four, group 0's O would be
about 784 (P about 2,440) and a (0..0)(1..7) group's about 790. The largest single period would
still be 2,047 + O, about 2,830, so the figure as the bench takes it stays above 2,500 even
then. The goal's P is the mean of two consecutive periods, and the bench does not report it
yet.

Pricing to split
----------------

Commit ``e8e3673`` shortens the pricing and split step:

- ``henc_cost`` sent the run costs only after its pipeline had drained, one run a cycle
  from run 0. It now sends a run's cost as soon as the run's last word is summed, and adds
  one stage that sums the lane products in groups of four, for timing.
- ``henc_split`` started the backtrack in the cycle after the group's last window was
  recorded. It now takes that window into the backtrack and the block list in the cycle it
  arrives.

The same workload run, before and after::

    before  group 3 of stream 0 starts at cycle 8574, 2906 after the previous
    after   group 3 of stream 0 starts at cycle 8566, 2898 after the previous
    before  FIGURE group_cycles 2906    FIGURE cycles 38377
    after   FIGURE group_cycles 2898    FIGURE cycles 38323

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
group      0      1      2      3      4      5      6      7      8      9      10
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
before     2,127  2,048  2,906  2,159  2,831  2,208  2,752  2,250  2,769  2,268  2,726
after      2,127  2,048  2,898  2,159  2,823  2,208  2,744  2,250  2,761  2,268  2,718
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Each long period is 8 cycles shorter and the short ones are unchanged, so every group's O is
8 cycles shorter: group 0's from 859 to 851, and the pricing, split and count request step
from 189 to about 181 cycles. We read this from the periods and did not trace the step
itself. The bench passes.

The figure as the mean of two periods
-------------------------------------

A second review of the plan (SR-3 in the design review) found that the figure took the longer
of two alternating periods, while the requirement asks for a sustained rate and the
architecture's period is the mean P = 2,048 + O/2. The bench now prints half the largest
interval between the starts of groups g and g + 2 (group 2 on) as ``FIGURE group_cycles``,
and the largest single period as ``INFO group_period_max``. On the workload run of commit
``c638059`` (stale literal fields now drawn at random, which changes no symbol)::

    FIGURE group_cycles 2529
    INFO group_period_max 2898

The worst pair is groups 2 to 4, set by group 1's O of 961 cycles. The limit of 2,500 is
unchanged, so the miss stays.

A study for a shorter O
-----------------------

The step times of group 1 (split (0..0)(1..7), 138 and 199 used symbols), traced with display
lines in a copy of the bench:

========================================================  ======  ============
step after the group's last token                          cycles  with change
========================================================  ======  ============
drain window 7 and price eight runs                        176     176
split, block list                                          3       3
count request, 20 count words                              24      24
literal tally                                              83      47
merge, with block 2's count read holding W for 23 cycles   162     162
literal walk                                               21      21
launch to first beat                                       7       7
emit: 143 literal beats, distance walk, 15 distance beats  191     179
HDR: flush, code-length code, second pass                  139     124
wait for PACK to finish group 0                            45      41
header 1 and 2, block 2 stall, end-of-block                110     79
O                                                          961     863
========================================================  ======  ============

The change (branch ``throughput-study``, not on the main line, since the RTL is frozen for
this session's routed database): the tally counts eight symbols a cycle, the distance walk
runs under the literal emit into a bank of its own, the small builder ranks four symbols a
cycle, and the work store serves a waiting emit read first. In the copy the workload figure
fell to 2,482 and the largest period to 2,831; every bench run passed and coverage held
(99.59% lines, 98.71% branches), for about 4,900 more cells (71,371 synthesized). Mutants fell
to 25 of 30 (bar 26): the emit's work-store claim with ``state == STATE_LITERAL`` stuck at 1
survives, so the arbiter order needs a test of its own before the change can land. Gate-level
simulation and a full flow have not run on it.

Status
------

The miss stays listed as pending under ``bench_group_cycles``, now with the figure 2,529. Not
checked here: the CB and HDR unit-bench counts quoted in the specification (we did not rerun
those benches), n = 286 (model only, since no workload block uses more than 214 symbols), a
one-window first block with 220 or more symbols, and the period under output back-pressure.

The change to the code builder and the header encoder
-----------------------------------------------------

We redid the change of the study on the main line, in four parts:

- ``henc_cb_tally`` counts eight symbols a cycle, two groups to a work-store word;
- the tree stage walks the distance log while the literal/length beats go out, into a
  distance bank of ``henc_cb_emit``, and the switch copies that bank into the emit's results;
- the W port serves the emit right after the count read, and the emit fills its pipeline while
  it waits for its K bank;
- ``henc_small_builder`` ranks four symbols a cycle.

Each part left out in turn, on the workload run and in synthesis (the W order matters only
with the distance walk under the emit, which competes with it for W):

=============================================  ==============  =================
left out                                       group_cycles    synthesized cells
=============================================  ==============  =================
nothing                                        2,480           71,289
eight-lane tally (four lanes)                  2,498           69,598
distance bank, W order and early fill          2,496           69,652
W order alone                                  2,489
four-symbol ranking (one a cycle)              2,492           69,980
four-symbol ranking (two a cycle)              2,482           70,776
=============================================  ==============  =================

The parts cost about 1,700 cells (tally), 1,600 (distance bank, W order and early fill) and
1,300 (ranking), and ABC does not add them up exactly. The runs with a part left out came
before the last edit of the emit (the distance threshold of depth 15 written without a test),
which moved the whole by 18 cells. Ranking two symbols a cycle would save
about 500 cells for 2 cycles of the figure, which would then miss 2,480, so we kept four.

Group 1, (0..0)(1..7) with 138 and 199 symbols, traced with display lines in a copy of the
bench that is not kept:

=============================================  ======  =====
step after the group's last token              before  after
=============================================  ======  =====
pricing, split, count request                  181     181
count read, to the tally start                 28      28
literal tally                                  78      42
literal merge, with block 2's count read       162     162
literal walk                                   21      21
walk to first beat                             7       6
block 1 emit, first to last beat               191     177
code-length code                               54      39
header words and wait for PACK (group 0)       130     128
hand-off 1 to first beat of block 2            7       3
block 2 emit                                   193     177
block 2 HDR, last beat to hand-off             146     131
block 2 header and tokens to bank release      1,812   1,812
O                                              962     859
=============================================  ======  =====

The workload run, before (frozen RTL) and after::

    before  FIGURE group_cycles 2529   INFO group_period_max 2898   FIGURE cycles 38332
    after   FIGURE group_cycles 2480   INFO group_period_max 2830   FIGURE cycles 37854

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
group      0      1      2      3      4      5      6      7      8      9      10     11
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
O before   851    962    887    936    857    899    916    934    891    940    911    864
O after    783    859    813    853    788    825    818    864    819    868    809    794
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The figure is now set by group 7's O (from group 8's start to group 10's). The cycle model
follows the new counts (front end 112 + n, emit 177, HDR 130, 21 cycles from pricing to the
count request, and the K bank claim) and gives 2,478 for the workload, within 7 cycles of
every group's O.

Synthesis with the flow's script, the same RTL list and tools:

======================================  ==========  ==========
figure                                  before      after
======================================  ==========  ==========
standard cells                          66,171      71,289
flops                                   11,920      12,471
cell area (um2)                         8,748       9,416
cells and macros over the frozen core   51.6%       53.0%
======================================  ==========  ==========

The 5,118 cells and 668 um2 come on top of a frozen outline whose routing is already tight,
and the change has not been placed or routed. Sign-off's bench, coverage and mutants
(``make ci-bench`` with its own output folder)::

    PASS  bench        15 of 15 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 508 s
    figures: bench_group_cycles=2480 bench_cycles=37854

Coverage is 99.59% of lines and 98.79% of branches (99.58% and 98.87% before). One new branch
is not reached: the emit's wait in its switch for a distance walk that has not finished,
because every distance walk of the bench ends under the literal/length beats. The mutants
caught are 26 of 30 over all modules and 18 of 20 in control logic, as before, with the same
six survivors, none of them in the changed files. With the figure at 2,480 the pending row of ``bench_group_cycles`` no
longer fails and can go.

Not checked: gate-level simulation, equivalence, timing of the new paths (the eight-lane tally
adds a 62-value, eight-input count in one cycle, and the ranking four comparisons of 19
symbols), placement and routing, and the unit benches of CB and HDR, whose figures the
specification no longer quotes. A mutant that only reorders the W port (each client waits for
its grant, so no data changes) can only be caught by a check on cycle counts, which the bench
does not make.

The workload with the largest groups
------------------------------------

The workload case had blocks of 120 to 220 used symbols only, so the goal held although the
cycle model gives P above 2,500 for a one-block group of 282 to 286 symbols and for large
groups of two blocks. The case now holds two one-block groups of 286 symbols with all 30
distance codes, two groups (0..3)(4..7) of 286 + 286 and two groups (0..0)(1..7) of 257 + 286,
beside six moderate groups. It runs with ``hdr_per_symbol`` = 2, set once before the first
token: at the default of 5 the extra header of a second block of 286 symbols costs more than
any split of 2,048 tokens saves, so the estimator never chooses 286 + 286.

The bench with its own output folder (``--only lock,design,bench``), on this branch's RTL and
on the RTL with the ingest unit's settings change copied in (not committed)::

    branch RTL      FIGURE group_cycles 2553   INFO group_period_max 3002   FIGURE cycles 41260
    ingest change   FIGURE group_cycles 2553   INFO group_period_max 3002   FIGURE cycles 41260

Both give the same group starts cycle for cycle. The spans between the starts of groups g and
g + 2, and the O of group g - 1 that sets each (4,095 + O):

=====  =============  ==========  =====  =====  =======
g      group g - 1    n           span   O      O model
=====  =============  ==========  =====  =====  =======
2      (0..0)(1..7)   130, 194    4,966  871    863
3      (0..7)         286         5,014  919    906
4      (0..3)(4..7)   286, 286    5,029  934    933
5      (0..0)(1..7)   257, 286    5,105  1,010  1,016
6      (0..3)(4..7)   175, 201    5,055  960    955
7      (0..7)         286         5,021  926    906
8      (0..3)(4..7)   286, 286    5,031  936    933
9      (0..0)(1..7)   257, 286    5,101  1,006  1,016
=====  =============  ==========  =====  =====  =======

The figure, 2,553, comes from group 4, whose second block of 286 symbols leaves PACK idle after
the 256 tokens of block 1. The model gives 2,556 for the run. No RTL change is made for this
in the present release, so ``bench_group_cycles`` is pending again with 2,553.

Not checked: the split disabled (every group one block), random mixtures at the default
settings, and output back-pressure.
