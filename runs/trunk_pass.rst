Clock trunks in a routing pass of their own
===========================================

The manufacturability rule holds the clock trunks (every clock net that drives more than
register clock pins, 398 nets here) to M5 and M6 at double spacing. Global routing already
binds them to M5-M6 and the trunk nets carry a double-spacing rule, but the detailed router
leaves the layer range where it is crowded: the routed database of the frozen RTL had 101
trunk wire pieces on M4 and M7 beyond the pin access reach, and 27 M7 shapes beside reserved
tracks (runs/route_frozen.rst). This record is the second attempt at that count, a trunk
pass ahead of the signal pass. It is not yet part of the flow.

Scheme
------

``make trunk_route`` runs ``flow/trunk_route.tcl`` on the globally routed database. Every
other net has its guides set aside, so the detailed router routes the trunks alone. M7 is
left out, and M2 to M4 are blocked outside windows of 0.15 um around the trunk pins, so that
only the via stacks to the pins lie below M5. A net that still strays below M5 is routed
again in the next round with the others held. The stage then runs the manufacturability
check and moves a failing database aside.

The signal pass holds the trunks with ``flow/held_routes.tcl``: each trunk becomes a
special net whose shapes are special wires, with obstruction strips one spacing wide along
its M5 and M6 shapes (the router gives special nets single spacing only), and its pins are
detached for the pass, since the router otherwise stops with DRT-0300 on flop clock pins.
Afterwards the wires go back as ordinary routed wires and the pins are reconnected.

Results
-------

On a globally routed database of the same RTL with the former grid (4 threads):

==========================================  =====  =============  ========  =======
database                                    TRUNK  TRUNK_SPACING  RESERVED  PADDING
==========================================  =====  =============  ========  =======
single routing pass (frozen RTL)            101    27             0         0
trunk pass, first windows                   49     0              0         0
trunk round 1, 0.15 um windows              47     0              0         0
signal pass on a window, trunks held        47     0              0         0
==========================================  =====  =============  ========  =======

Round 1 took 33 minutes (the router walks the whole die for 398 nets, 10.7 GB). Round 2
routed 28 nets again in about 8 minutes and left 2 astray; round 3 was stopped after its
first iteration with 285 violations, so TRUNK 0 was not reached. The strays sit in the dense
clock-gate area near (150, 120) um, where a window opened for one net lets another jog
through it on M4.

The signal pass was run on a 40 x 40 um window (130 to 170, 100 to 140 um; 6,098 nets, the
rest without guides): violations 1,022 to 0 in five iterations, 5.1 minutes, every trunk net
unchanged (21,910 shapes), no trunk M5/M6 shape nearer than twice the spacing to another net
(own script, seen to flag a probe wire at single spacing), and each trunk net one connected
resistor network after extraction. drt::check_drc on the window gave 66 markers, 49 of them
naming a trunk net (corner spacing, end-of-line, spacing, one minimum width); whether these
come from holding the trunks was not settled.

Not run
-------

The stage's rounds as one make run, a full-block signal pass, sign-off's routing and DRC on
a database routed this way. Because the trunks stayed at 47 and the window left trunk-edge
markers open, the release database is routed in one pass as before, and the trunk count
stays open. Next steps: windows opened per net rather than per round, or routing the last
nets one at a time, and a full signal pass compared with check_drc against a single pass.
