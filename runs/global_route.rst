Global routing
==============

Global routing (``flow/global_route.tcl``) ran once on the clock tree database
(78,165 cells). Signals use M2 to M7 with a 0.25 adjustment, and the 395 trunk
nets M5 and M6 only. The reserved tracks and the adjustment leave 69% of M6 and M7::

    M6         Horizontal     963555        662668          31.23%
    M7         Vertical       961833        660678          31.31%

The router needed extra iterations but ended without overflow, at 14.6% use::

    Total          5343684        778617           14.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 577353 um

The guides show the layer rule doing what we meant. The trunk nets have guides on
M5 and M6, and on M1 to M4 only for the via stacks at their pins. The 1,392 leaf
nets lie on M1 to M4.

Timing on the routed estimates fell to -130.7 ps at SS. The worst path is the
histogram read, increment and write loop, from ``u_hist.u_bank1.u_mem/rdata_out[0]``
through the carry chain to ``wdata_in[14]``, mostly on M2 and M3. The repair at
global routing closed it, with 338 cells moved to a faster Vt, 58 buffers and
379 hold buffers::

    final |  5 |  383 |  58 |  1 |  25 |  +0.0% |  0.103 |  -870.2 |  0.0 |  0 | u_cost.sum_value\[14\]$_DFF_P_/D
    final |  0 |  379 |   0 |  +0.1% |  10.003 |  0.000 | u_ktable.u_bank1.u_mem/wd_in[21]

===================  =============  =============
figure               before repair  after repair
===================  =============  =============
worst setup SS       -130.7 ps      -4.2 ps
total setup SS       -20,616 ps     -8.6 ps
worst hold FF        -22.0 ps       9.8 ps
overflow             0              0
cells                78,165         78,622
SLVT share           0.039          0.042
===================  =============  =============

The last -4.2 ps appeared after the repaired cells were legalized and rerouted,
and we took the database to detailed routing as it was. Antennas were checked (none, as the
technology LEF has no antenna rules). A resistance-aware global route was started
for comparison and stopped unfinished to free the cores for detailed routing.
