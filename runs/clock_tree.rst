Clock tree on the placed design
===============================

The clock tree stage (``flow/cts.tcl``) took four runs on the placed database
(70,145 cells, SS worst setup -0.4 ps with ideal clocks). Each of the first three
stopped on a fault that we traced and fixed before the next.

SRAM clock pins
---------------

The first run took the SRAM clock pins off before the tree and hung each on the
nearest leaf net of the register tree afterwards. The tree report then read::

    CLOCK pin slew worst 577.5 ps at u_tstore.u_bank1.u_mem/clk (limit 60)

Both token store banks had landed on one leaf net, whose buffer sat among flops
tens of microns from the pins. We now give every SRAM clock pin a BUFx12 of its
own, driven from the net that feeds the nearest leaf buffer, so the SRAM sits at
the leaf level of the tree with its own short net. The token store pins face the
7 um channel between T1 and T0, which has no rows, and the buffer goes to the
nearest row, in the prefix channel. The placement estimate still gives 152.5 ps
there, on a wire of about 80 um; the extracted figure decides.

Scan enable into the ring clock
-------------------------------

The second run showed, before repair::

    0* | ... | -163.555 | -3485.9 | -49446.4 | 551 | u_ring.u_serial.u_sync.sync_stage1\[1\]$_SDFF_PN0_/SE

The flow frees ``scan_en`` so that hold repair sees the shift paths. Its input
delay counts from the core clock's mean arrival (381 ps at SS once the tree is
built), while the bound into the ring clock ignores the capture latency. The
functional mode holds the enable low and the shift mode times it at 10 ns, so
these paths exist in no sign-off mode. The flow's constraints after the tree now
cut setup from the freed ports and keep their hold checks.

Dummy loads
-----------

The third run closed setup (-9.5 ps) but marked 1,458 nets as trunks. The tree
builder had balanced leaf nets with about 520 dummy inverters, and a leaf net
with a dummy load drives more than register clock pins, so it would route on M5
and M6 at double spacing. With ``-dont_use_dummy_load`` the trunk count fell to
395 and the skew hardly moved.

Results
-------

=========================  ==========  ==========  ==========
figure                     run 3       run 4       target
=========================  ==========  ==========  ==========
trunk nets                 1,458       395
clk latency SS (mean)      381.0 ps    378.9 ps
clk skew SS                72.7 ps     71.2 ps
port registers to mean     17.2 ps     17.7 ps     30 ps
ring_clk skew SS           21.9 ps     22.9 ps
worst setup SS             -9.5 ps     -4.0 ps     0
worst hold FF              -15.1 ps    -22.4 ps    0
cells                      79,393      78,165
=========================  ==========  ==========  ==========

Hold repair left 22 ps at the inputs of P0, where the same adder output has 28 ps
of setup slack at SS, so a hold buffer there fails setup. The repair at global
routing, on routed estimates, mended it. Clock-pin slew is estimated only; the limit of 60 ps at TT is checked by
sign-off on extracted parasitics.
