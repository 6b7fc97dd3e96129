Herse-HENC integration notes
============================

Herse-HENC is one flat hard block, ``herse_henc``, closed in ASAP7 at 900 MHz. The chip places
eight of them, each behind its match-search engine, and joins their register rings into one.
This note gives what the chip team needs to place, supply, clock, time and test the block. The
ports and their behaviour are specified in the interface note, and the design in the
specification; neither is repeated here beyond what integration depends on.

Figures of the routed database come from the build of the flow of commit ``7704eb9`` (RTL of
``3e4f2b0``), which mends the faults of release 1.2 in group opening, status after a ring
reset and shift-mode timing (runs/release_fixes.rst), and ``tok_ready`` after a short group
under enable 0 (runs/ready_port.rst). It is not a release: its throughput misses the goal and
sign-off is open on it. Release 1.2 (flow of ``db2ee2a``, runs/signoff_margin.rst) is the last
signed-off database; its outline, pins and grid are the same, and its LEF abstract is
identical. Where a figure below is release 1.2's, the text says so.

Views
-----

``make views`` builds every view from the routed and filled database into ``build/flow/views``.
``make publish-views`` copies the LEF abstract, the Liberty models and the SDC files into
``views/``.

================================  ==========================================================
view                              contents
================================  ==========================================================
``herse_henc.gds``                filled layout; the register files H0 and H1 have no layout
                                  in the kit, so their cells are empty
``herse_henc.v``                  netlist as sign-off reads it, without fill and tap cells
``herse_henc_power.v``            the same netlist with ``VDD`` and ``VSS`` ports and every
                                  cell's supply pins connected
``herse_henc.lef``                abstract: pins, M9 supply pins, obstructions (below)
``herse_henc_ss.lib``             timing model at SS, TT and FF, one corner a session, from
``herse_henc_tt.lib``             the functional constraints without input drivers
``herse_henc_ff.lib``
``herse_henc.spef``               parasitics of the routed wires; the kit has one set of
                                  extraction rules, so this file serves every corner
``herse_henc_func.sdc``           constraints of the functional and scan shift modes, with
``herse_henc_shift.sdc``          the reference registers of the port budgets resolved
``herse_henc_manufacturing.txt``  the manufacturability check of the routed database: trunk
                                  wire off M5 and M6, shapes on reserved tracks, unpadded
                                  cells, and its verdict
================================  ==========================================================

Outline and pins
----------------

The outline is 206.66 x 238.95 um (core 202.34 x 234.63 um inside a 2.16 um margin). It is
fixed and does not change with a new layout. Signal pins sit on three edges: the token port on
the west, the output stream on the east, and the clocks, resets, ring and scan on the south.
Pins on the west and east edges are on M4, and pins on the south edge on M5. The north edge
has no pin. Every pin is a 0.084 x 0.024 um shape at the boundary, at least 0.192 um from the
next.

The tables below are written from the LEF abstract by ``scripts/pin_table.py``
(``make doc/pins.rst``). Positions are the pin centres along the edge, from the block's
origin.

.. include:: pins.rst

Power
-----

The block's grid ends in straps on M9, which are its supply pins. ``VDD`` and ``VSS`` each
have 20 straps of 1.6 um, running from y = 2.151 to 236.799 um. The straps alternate every
5.12 um, so each net repeats every 10.24 um. M8 carries the block's horizontal straps and is
blocked over the whole outline.

The chip's grid lands on the block by running its own M9 straps of the same width straight
over the block's pin straps. Over the block the chip's straps of each net therefore repeat
every 10.24 um, and the block is placed so that they fall on the pin columns. The block's own
drop below assumes that every pin strap is fed along its length.
The abstract leaves each pin's column open on M9 from the south edge to the north edge, with
the layer's spacing on both sides, and blocks M9 everywhere else. No other chip metal may
enter the outline on M8 or M9.

The requirement of 2% static drop per rail holds for the chip as a whole, and the drops of the
two levels add. The block's own drop, fed at its M9 pins, uses its share:

==========  ==========================  ===========================  =========================
rail        limit for both levels       block's own static drop      left for the chip
==========  ==========================  ===========================  =========================
``VDD``     2%                          1.83%                        0.17%
``VSS``     2%                          1.17%                        0.83%
==========  ==========================  ===========================  =========================

The block's drop is computed by sign-off at the workload's power (71.3 mW at TT), with the
SRAM currents taken from the requirements' figures (Estimates, below), fed over the 26 M9 pin
shapes of each rail.
The project's own estimate on the placed database of the earlier candidate (commit
``d0239c6``, same grid) read 1.84% and 1.69%.

Reserved tracks
---------------

Every fourth track of M6 and M7 is reserved across the block for the chip's own routing. Both
layers have a 64 nm track pitch, so the reserved tracks repeat every 256 nm. They start at the
block's first track of each layer and run from edge to edge, M6 horizontally at y = 0.016 +
0.256 k um and M7 vertically at x = 0.016 + 0.256 k um from the block's origin. Nothing of the
block lies on them: no signal, clock trunk, strap or via landing. The abstract leaves each
reserved track open by half the wire width and one spacing on each side, and blocks the rest
of M6 and M7.

The chip may route its own signal wires along the reserved tracks at the layer's minimum width
(32 nm). M5 and M8 are blocked over the whole outline, so such a wire enters and leaves the
outline on its own layer.

The block routes its signals and clocks on M2 to M6. On M7 it has only the grid's via
columns (runs of at most 1.89 um at each strap crossing, specification, Power grid); the
abstract still blocks M7 outside the reserved tracks, since it blocks each layer that the
block uses.

The block's clock trunks on M6 sit on the middle track of the three free tracks between two
reserved tracks. The trunks must keep double spacing (64 nm) to any other wire, and the chip
can put a wire of any net on a reserved track. On the middle track the trunk is two pitches
from both reserved tracks, 96 nm edge to edge, while a trunk on a track beside a reserved
track would be only 32 nm from the chip's wire.

The clock trunk rule is not met. Under the exact check (trunk wire below M5 counted outside
the via stacks to the pins, with landing lengths derived from the kit) this database has 5,775
trunk pieces on M2 to M4 (runs/ready_port.rst), and release 1.2's wiring 7,129
(runs/trunk_exact.rst); the former check, which excused wire within 0.5 um of a pin, counted
142 and 189. These pieces lie below M5 inside the block and take no chip track. Trunk spacing to other nets and to the reserved tracks, measured on
the routed shapes, is clean.

Clocks and timing model
-----------------------

``clk`` (1.11 ns) and ``ring_clk`` (10 ns) are asynchronous and enter on the south edge. Each
drives its own tree from the pin. The port budgets of the functional constraints count from
the mean clock arrival at the block's registers, so the chip must bring the clock of its own
registers at the match engine and at the stream consumer to that arrival, not to the block's
clock pin.

======================  ==============  =============  ======================================
port                    budget outside  clock          the block's register
======================  ==============  =============  ======================================
``tok_data``,           720 ps, min 0   ``clk``        input flops at the west pins
``tok_valid``
``tok_ready``           720 ps, min 0   ``clk``        a flop at the west pin, gated by reset
``out_ready``           500 ps, min 0   ``clk``        input flop at the east pins
``out_*``               500 ps, min 0   ``clk``        output flops at the east pins
ring ports              4 ns, min 0     ``ring_clk``   flops at the south pins
``scan_in``,            444 ps (func),  ``clk``;       chain ends at the south pins
``scan_out``            4 ns (shift)    chain 15 on
                                        ``ring_clk``
======================  ==============  =============  ======================================

The budgets assume a BUFx4 (RVT) driving each input and 4 fF on each output. The constraints
hold 33 ps of setup uncertainty on ``clk``, 300 ps on ``ring_clk`` and 8 ps of hold on both,
with 5% derates on cells and wires (10% on the SRAM macros). The macro derate covers the
macros' delays (``-cell_delay``), not their setup and hold check values, which the typical
views give as a flat 50 ps and which are used unchanged at SS and FF. Slack at a macro pin is
therefore an estimate (Estimates, below).

The clock figures that the timing model of release 1.2 assumes, from flat timing of its
database (``make model-check``, runs/signoff_margin.rst); the port registers are those of the
functional ports, the scan chain ends left out. The minimum and maximum clock tree paths of
this database are in its Liberty views, and its clock at the port registers is in its model
check (runs/release_fixes.rst):

======  ===============================  ===============================  ================================
corner  ``clk`` insertion, min to max    ``clk`` at the port registers    ``ring_clk`` insertion, min to max
======  ===============================  ===============================  ================================
SS      250.7 to 428.4 ps                289.7 to 359.2 ps                129.8 to 178.1 ps
TT      191.5 to 341.9 ps                219.2 to 272.8 ps                100.6 to 134.3 ps
FF      156.9 to 292.5 ps                178.5 to 223.1 ps                83.9 to 109.7 ps
======  ===============================  ===============================  ================================

In release 1.2 the skew of ``clk`` over all its registers is 177.7 ps (flat, SRAM clock pins
included) at SS, and the farthest port register of ``clk`` sits 44.0 ps from the mean at SS.
The flow aims the port registers at 30 ps from the mean arrival, and sign-off's limit is
55.5 ps. In this database the clock at the ``clk`` port registers spans 270.8 to 334.1 ps at
SS, 205.0 to 253.8 ps at TT and 167.6 to 208.1 ps at FF (model check, functional ports).

The timing model of each corner is written by OpenSTA's model writer from the routed database
and its parasitics, with the clock trees propagated. It carries setup and hold constraints for
every input, clock-to-output tables against load for every output, and the minimum and maximum
clock tree path of each clock. The model writer leaves out the timing derates. A chip that
derates cells by 5% derates the model's clock-to-output arcs like any cell's, which restores
them, but no derate reaches a setup or hold constraint. The view step therefore replaces each
constraint by the derated figure of its worst path in flat timing: the path delay plus the
setup time less the capture clock latency, and for hold the other way round. The clock tree
paths stay nominal, for the chip's clock tree.

We check the model against flat timing of the routed netlist and its parasitics under the same
constraints (``make model-check``). The model is put in place of the block and timed like any
cell, and every arc must agree with the flat figure within 3 ps or 2%, whichever is larger. The
check prints one line for each port group and corner with both figures, the early
clock-to-output and the clock arrival at the port registers.

Note these limits of the model:

- The clock-to-output arcs agree with flat timing only when the chip derates them by the same
  5%.
- A Liberty arc has one clock-to-output table, the late one. The early clock-to-output of each
  output group is in the model check's report (at SS 392.1 ps on ``out_data``, 439.3 ps on
  ``tok_ready``, 319.2 ps on ``ring_out`` in this database), and the chip's hold checks at its
  capture registers need it.
- ``rst_n`` reaches ``tok_ready`` and ``out_valid`` through the asynchronous clear of the core
  reset synchronizer, so both fall as soon as the reset asserts. The model has no arc for
  this, and the chip treats the assertion as asynchronous.
- The reset pins have setup arcs only: the recovery check of the first flop of each reset
  synchronizer.

Token port flow control
-----------------------

``tok_ready`` comes straight from a flop, and its output budget of 720 ps leaves the match
engine no time for logic after the pin, so the engine registers it. The engine therefore learns
of a falling ``tok_ready`` a cycle late, and its pipeline, which resolves each token late in its
own cycle, produces two more tokens before it stops. The engine must hold those two tokens in a
skid buffer of its own and offer them in order, keeping ``tok_valid`` and ``tok_data`` steady
until an edge with ``tok_ready`` high takes each. A token is taken on a rising edge of ``clk``
with ``tok_valid`` and ``tok_ready`` both high, and never otherwise.

The block keeps two entries of room behind its own ready flop, so every token offered while
``tok_ready`` is high is taken. ``tok_ready`` falls when the token buffer for the next group,
the histogram bank for the next window or the prefix store is not free in time, and while
``enable`` is 0 and no group is open.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each asserts at once from its pin
and is released through a two-flop synchronizer of its own clock, so the chip can release
either one without regard to the clock. ``rst_n`` is the core reset of the whole channel: the
match engine and the stream consumer must be reset with the block.

==================================  ===============================  ===============================
                                    ``rst_n`` alone                  ``ring_rst_n`` alone
==================================  ===============================  ===============================
while asserted                      ``tok_ready`` and ``out_valid``  no ring operation is taken
                                    0 at once, the stream in
                                    progress is abandoned
end (edge 0)                        2nd ``clk`` edge after the pin   2nd ``ring_clk`` edge after the
                                    rises                            pin rises
histogram clear                     ``clk`` edges 1 to 80            none
first accepted transfer             a token at ``clk`` edge 83,      a ring operation at
                                    if offered from edge 1 it waits  ``ring_clk`` edge 1
                                    on the port
settings after the reset            defaults, then the ring's        defaults in the chain and
                                    shadow again, about edge 40 to   shadow; the core keeps its own
                                    60
the other domain                    keeps running; the ring sets     keeps running; the output does
                                    ``core_reset`` and               not change
                                    ``core_in_reset``
==================================  ===============================  ===============================

After ``rst_n`` the first word of the new stream is the next ``out_valid``. After
``ring_rst_n`` a capture reads the default settings, and the all-zero status at edges 1 to 9
and the core's status from edge 10. The interface note (Resets, and Register ring) gives every
edge.

In scan mode both reset pins act directly, and the tester holds them released while the
chains shift.

Register ring and scan
----------------------

The ring is a 159-bit shift chain on ``ring_clk``. ``ring_in`` enters at bit 158 and bit 0
drives ``ring_out`` from a flop, so the chip joins the eight encoders by connecting each
block's ``ring_out`` to the next block's ``ring_in``, and the chain lengths add to 1,272 bits.
``ring_shift``, ``ring_capture`` and ``ring_update`` take effect at a rising edge of
``ring_clk``, update before capture before shift. For the chain lengths to add, the host drives
these three of every block of a ring together.

The block has 16 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` for chain i. Chains 0 to
14 shift on ``clk`` and chain 15 on ``ring_clk``. The shift mode times both clocks at 10 ns
(100 MHz), with 4 ns of budget outside the block on every scan port. ``scan_en`` high makes
every scan flop take its scan input and opens every clock gate. ``scan_mode`` high bypasses
the reset synchronizers. Both are held at 0 in functional use. The scan flops have an inverting
output, so a chain with an odd number of flops inverts its data.

=======  ============  ==========================  ==================================
chain    clock         flops                       inverts
=======  ============  ==========================  ==================================
0 to 14  ``clk``       812 or 813                  the thirteen chains of 813
15       ``ring_clk``  326                         no
=======  ============  ==========================  ==================================

The chains hold 12,519 flops in all. The four reset synchronizer flops are on no chain.

Estimates
---------

The nine SRAM macros have a typical Liberty view only. The flow and sign-off use it at every
corner with a 10% derate, so these figures are estimates:

- setup and hold slack of every path that starts or ends at a macro, at SS and FF, since the
  10% derate changes the macros' delays and leaves their check values at the typical ones;
- the clock tree's insertion delay and skew where it reaches the macro clock pins, and so the
  model's clock tree paths;
- the block's power and its static drop, in which the macros draw the requirements' fixed
  figures (3 mW for each token store, 5 mW for each prefix store, 3 mW for the working store
  and 2 mW for each code table and register file).

Every port path of the timing model starts or ends at a flop beside the pins and passes
through no macro, so the port arcs do not rest on the macro views.
