Clock trunks: repair on the routed database
===========================================

Fourth attempt at the manufacturability rule for clock trunks (trunk wire on M5 and M6 only,
with only the via stacks down to the pins below M5). The signed-off database has 189 trunk
wire pieces below M5 beyond the pin access reach of 0.5 um, on 115 of the 429 trunk nets: M4
83.6 um and M3 22.3 um, most of them jogs of 0.1 to 2 um where the trunk leaves a crowded M5
track (runs/signoff_buffers.rst). The first three attempts are in runs/trunk_pass.rst and
runs/clock_leaf_slew.rst. This one is not part of the flow (``make trunk-repair``,
``flow/trunk_repair.tcl`` and ``flow/trunk_obstructions.tcl``).

Scheme
------

The detailed router has no per-net layer range, so a trunk can only be kept off M4 by what
lies there. The stage starts from the leaf route stage's database (the signed-off build's,
flow of ``6d02c10``). Each trunk net with a stray piece loses its wire and keeps its global
route guides (M5/M6, and the lower layers at its pins). Every other net keeps its wire and
stays an ordinary net, unlike the second attempt, which held the trunks as special nets and
so hid corner and end-of-line faults from the router. For the pass, every free interval of an
M4 (and M3) track within 1 um of the rerouted nets' guides is covered by an obstruction one
wire wide, except in windows 0.25 um round the pins of the rerouted nets, so that a piece
inside a window stays within the pin access reach. The detailed router then routes the
rerouted nets (``route_patch`` in ``flow/held_routes.tcl``: retries on pins without access
or on rule faults of the rerouted nets), the obstructions are removed, and the trunk pieces
below M5 are counted again.

Runs
----

All from the same database, with the 115 stray nets rerouted; the router's violation count
after each iteration:

====  ==================================================  ============  ===================================  ==================
run   obstructions                                        count         router violations by iteration       trunk pieces after
====  ==================================================  ============  ===================================  ==================
A     M3 and M4, 50 nm from shapes on the same track      184,000       12,194 after the first; stopped      not reached
B     M3 and M4, 80 nm, and 80 nm round the ends of       298,000       1,655, 1,217, 1,203; stopped         not reached
      shapes on the next tracks
C     M4 as B, and each obstruction's end moved inward    60,091        771, 350, 346, 4, 4, 0               196 on 91 nets
      past shapes on the next tracks
D     M3 and M4 16 nm (M3 10 nm) wide, centred on the     175,000       13,203 after the first; stopped      not reached
      track, 50 nm from shapes on the same track only
====  ==================================================  ============  ===================================  ==================

Run A's violations were mostly M4 end-of-line keep-out between obstructions and signal wires
(6,918) and M4 end-of-line spacing (1,872). B's margins cut them to 1,655, but the router did
not converge. C, whose obstruction ends never lie beside a shape on the next track, was the
only one that converged: 0 violations after five iterations, no rule fault of a rerouted net
in ``drt::check_drc``, 1,259 s of routing at 12 threads (2,348 s at 5; the same iterations
and result). D, with obstructions narrower than a wire so that their sides stay clear of
the next tracks, made it worse (9,894 M4 keep-out and 1,030 M4 spacing violations).

Run C left 196 trunk pieces below M5 beyond the pin access reach (M4 155, M3 34, M2 7), 7 more
than it started with, so the stage stopped and wrote ``6_2_trunks_failed.odb``. Of the M4
pieces, checked against the obstructions it had placed (own script, not committed):

- 125 lie in the regions, outside the pin windows and the obstructions, 77 of them within
  0.1 um of an obstruction. The one looked at closely (``delaynet_0_ring_clk`` at 79.0 to
  79.1 um, 29.1 um) sits where an obstruction's end had moved inward past a signal wire on
  the next track, which leaves the track open alongside that wire; the jog's own ends beside
  that wire pass the router's rules, while an obstruction's end there did not (run B). The
  other 124 were not looked at one by one.
- 22 lie wholly or partly in the pin windows of the rerouted nets.
- 8 are on trunk nets that were not rerouted: the router ripped up and rerouted parts of them
  while mending its violations.

So blocking the free M4 tracks did not close the rule with this router: the obstructions
that it converged on leave the track open beside wires on the next tracks, and the jogs moved
there. The item stays pending; the best figure of the four attempts is still 47 (the trunk
pass ahead of the signal pass, on a test database), and the release databases have 189.

The scripts were then tidied (two procedures share the track arithmetic, and the end
clearing moves both ends in one loop) and committed at ``bfdcbc8``; that form, run as ``make
trunk-repair`` runs it (8 threads, the same input), placed the same 60,091 obstructions, went
through the same router iterations (771 to 0) in 1,869 s and stopped on the same count: 196
pieces on 91 nets, 189 before.

Not run
-------

A second round of run C (the first round already left more pieces than it found), sign-off's
routing and DRC on its output, and a fresh rule check of its area on the written database.
