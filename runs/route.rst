Detailed routing and fill
=========================

Detailed routing (``flow/route.tcl``) ran on the globally routed database with
8 threads and ended clean after seven iterations, in 74.5 minutes::

    [INFO DRT-0199]   Number of violations = 23241.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2291.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 1416.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 34.        (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 6)

Iteration 0 took 24 minutes and iteration 1 another 24. Its markers were mostly
M2 end-of-line keep-outs (7,341), rechecks (4,782) and shorts (1,863) at the
cell pins; M2 to M4 carry most of the 444,662 um of wire, and M7 only 1,016 um::

    Total wire length on LAYER M2 = 103729 um.
    Total wire length on LAYER M3 = 204170 um.
    Total wire length on LAYER M5 = 40509 um.
    Total wire length on LAYER M6 = 12609 um.

The first call stopped at once, because this release takes the layer range from
``set_routing_layers`` only::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The first fill run stopped as well. The detailed placer fills by implant layer and
needs a filler of every Vt flavour in the rows::

    [ERROR DPL-0050] No fillers found for RVTN.

The fill list now holds FILLER and FILLERxp5 of LVT, RVT and SLVT. Decap cells are
left out, because their M1 can break spacing to wires routed before them.

Neither the routing run nor the fill judged timing; the extracted figures come
from the fill stage and from sign-off.

Extracted timing and the manufacturability check
------------------------------------------------

With the fillers in (545,263) and the parasitics extracted, the fill stage reads::

    worst setup slack (ss) 72.1 ps
    total negative slack (ss) 0.0 ps
    worst hold slack (ff) -53.0 ps

Setup gained 76 ps over the global route estimate, and hold lost 63 ps. The worst
hold path runs from a flop of PACK's pipeline branch (clock at 107 ps at FF) into
a distance-code entry behind its own clock gate, whose clock arrives at 183 ps
through six delay buffers that latency balancing added on placement estimates.
The extracted clock wires are faster than those estimates, while the delay
buffers are not, so the gated branches now arrive late. This is open: a hold
repair on the extracted database, or a tree balanced with wire figures closer to
extraction, is the next run.

``scripts/check_manufacturing.py`` on the final database::

    TRUNK 133 faults: 395 trunk nets, wire by layer M2 1.2 um, M3 1.7 um, M4 34.7 um, M5 5111.5 um, M6 3732.1 um, M7 2.2 um; pin access within 0.50 um of a pin M2 147.2 um, M3 305.1 um, M4 414.7 um, M7 0.9 um
    RESERVED 0 shapes on reserved tracks: 165680 shapes on M6 M7 checked, every 4th track
    PADDING 0 unpadded sides: 20714 listed cells of 303 listed masters, 1 site each side

The trunks keep 99.6% of their wire on M5 and M6. The 133 faults are short pieces,
mostly 0.12 um of M4 and a few of M7, that the router left between 0.5 and 27 um
from any pin of the net; this is open as well. The damaged copy raised each count
(trunk 133 to 134, reserved 0 to 1, padding 0 to 2).

Sign-off on this database
-------------------------

``signoff run signoff/herse_henc.toml -j 6 --out build/signoff/full`` was started on the
filled database and its GDS. By the end of the session it had given::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        14 of 14 items passed, 60 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 76 s
    FAIL  crossings    2 of 6 items passed, 184 s
    PASS  placement    4 of 4 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  grid         7 of 7 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 584 s

Crossings failed because the configuration named the ring's handshake registers by their
inner instance paths, while the final netlist knows them by the nets at the ring's boundary
(``u_ring.restart``, ``u_ring.settings_request`` and so on). With those names,
``--only crossings --out build/signoff/crossings_fix`` passed 5 of 5. Of the timing
check, the reports of three mode and corner sessions were written before the session ended:

=============  =================================================  ==========
session        worst hold                                         worst setup
=============  =================================================  ==========
func, FF       -11.7 ps, ``u_pack.s2_address_q[0]`` to K1 input   +871.0 ps
shift, SS      -10.3 ps, ``scan_in[0]`` to ``u_hist.forward_word_q[5]``  +921.3 ps
shift, FF      -11.7 ps, as func FF                               +1,013.2 ps
=============  =================================================  ==========

The functional SS and TT sessions, DRC, routing, power, IR drop, gate-level simulation and
the RTL comparison had not finished, so they have no figures here. Sign-off's hold at FF is
-11.7 ps against the flow's own -53.0 ps.

The pin-access allowance of the trunk count (wire within 0.5 um of a pin of the net, which
the via stack from M5 down to a cell pin needs) is a setting of the check
(``clock_pin_access_um``) and is printed with every report.

Sign-off of the physical checks on the same database
----------------------------------------------------

In the next session the physical and timing checks were run again on a copy of that database,
``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,routing,drc,power,ir,macros -j 6``
(about 45 minutes). All six mode and corner sessions finished:

=============  ==========================================================  ===========
session        worst setup                                                 worst hold
=============  ==========================================================  ===========
func, SS       -13.5 ps, ``u_cb.u_tally.phase[0]`` to ``small_count[161]`` -10.3 ps
func, TT       +213.2 ps                                                   -8.5 ps
func, FF       +251.7 ps                                                   -11.7 ps
shift, SS      +921.3 ps                                                   -10.3 ps
shift, TT      +980.8 ps                                                   -8.5 ps
shift, FF      +1,013.2 ps                                                 -11.7 ps
=============  ==========================================================  ===========

The hold misses are the two paths named above (K1 address at FF, ``scan_in[0]`` into a HIST
flop at SS and TT). Clocks, SDC, routing and macros passed. Electrical failed on three pins of
a placement buffer over the slew limit at SS (345 ps against 320). DRC failed on six rules,
all in the power grid's via stacks between M7 and M9::

    M7.S.2       582   M7 pieces of two stacks 10 nm apart
    M8.A.1     7,481   M8 landing of a stack that passes M8 (2,160 nm2 against 7,520)
    M8.L.1       578
    M8.S.2       291
    V7.S.1-2-3   291
    V8.S.1-2   1,162

The M8 landing of every stack that rises through M8 to M9 is only the vias' enclosure, below
the layer's minimum area; and where the M7 piece of a rail under a strap of the other net rose
just beyond the strap edge, it met the clear stack of the next rail of the same net, 10 nm
away. Power and IR drop did not run: their workload fails on this database's netlist, whose RTL
predates the stale-literal rule. The fill stage's own figures (+72.1 ps setup, -53.0 ps hold)
had been read on estimated wires; it now reads the extracted parasitics of each corner.

A patch stage on the routed database was tried on a copy of it: extraction with
``read_spef -corner`` for both corners read setup -13.5 ps and hold -11.7 ps, the same as
sign-off; ``repair_design``, ``repair_timing -setup`` (no pin swaps, clones or buffer removal)
and ``repair_timing -hold`` with a 15 ps margin then added 2,759 hold buffers and met both
(setup +3.4 ps, hold +15.0 ps, estimated). Only new and resized cells were legalized, and the
nets on them lost their wires (5,292 nets). The incremental detailed route then ran for about
an hour on four threads and stopped with a segmentation fault after connectivity errors
(``pin not visited``, ``checkConnectivity break``) on nets the patch had not touched. That
stage was withdrawn; runs/route_frozen.rst has what replaced it.
