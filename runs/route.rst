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
