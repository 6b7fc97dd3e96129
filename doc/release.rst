Herse-HENC release
==================

This release hands the block ``herse_henc`` to chip integration: the block-splitting Deflate
Huffman encoder in ASAP7 at 900 MHz, one flat level with nine SRAM macros. It is built with
``make final`` and ``make views``, its LEF, Liberty and SDC are published in ``views/`` by
``make publish-views``, and ``make signoff`` runs the project's checks and the sign-off
command. The integration notes describe each view and how to place, supply, clock and time
the block.

Release 1.2 contains the RTL of commit ``fd1e344``, the flow and views of ``db2ee2a``. Its
figures come from the database that flow built (runs/signoff_margin.rst) and from the
sign-off runs at ``db2ee2a`` and ``621ff6c``. Releases 1.1 and 1.0 are described after it.

Candidate after release 1.2
---------------------------

The RTL of commits ``08b8a2a`` and ``3e4f2b0``, the constraints of ``5dc070d`` and the flow of
``7704eb9`` mend the faults listed below, and the clock tree stage builds the clock gates
that drive their registers. It is not a release, because the throughput goal is missed on the
restored workload and is pending: ``signoff run signoff/herse_henc.toml --record`` at
``7704eb9`` gives ``SIGNOFF OPEN`` (28 checks pass, 5 have nothing to judge; ``goals`` is open
on the throughput miss; runs/ready_port.rst).

Changes from 1.2:

- A group's settings copy and its open state date from the handshake of its first well-formed
  token. In 1.2 a group whose first token waited in the skid buffer (for its token bank, for
  the next histogram bank, or behind a malformed token) took settings that reached the core
  after that handshake, and with enable 0 it stopped with its first tokens inside until enable
  1 arrived.
- After a ring reset, captures read the all-zero status up to ring edge 9 and the core's status
  from edge 10. In 1.2 a capture from edge 4 could read a snapshot that the core took before the
  reset ended.
- The shift mode times every register behind a clock gate and ``scan_en``, which is now an
  input under the 4 ns scan budget. In 1.2 it held ``scan_en`` at 1, and OpenSTA passed no
  clock edge through the gates.
- The bench's workload run holds the largest groups of one and two blocks, and its figure is
  2,553 cycles a group against the goal of 2,500 (1.2 reported 2,480 on smaller groups).
- ``tok_ready`` follows the group state at the port: a group opens at the handshake of its
  first well-formed token under enable 1 and closes at the handshake of its closing token. In
  ``08b8a2a`` ``tok_ready`` followed the take side's state, so under enable 0 it kept rising
  while a group that had closed at the port waited for its token bank, and the tokens taken
  then waited until enable 1.
- Clock gates drive their registers directly where one gate can, and the SRAM clock buffers
  take their clock from feed buffers on the tree level nearest the clock mean.

=================================  ==========================  ===============  ===============
target                             requirement                 candidate        release 1.2
=================================  ==========================  ===============  ===============
core clock, setup, every mode      1.11 ns at SS, slack >= 0   +11.2 ps (SS)    +13.8 ps (SS),
                                                                                estimate
hold, every mode                   slack >= 0                  +6.9 ps (FF)     +7.2 ps (FF),
                                                                                estimate
throughput                         2,500 cycles a group        2,553 (open)     2,480 on the
                                                                                former workload
cells                              about 50,000 planned        85,010           85,187
clock trunks on M5 and M6          0 pieces off M5 and M6      5,775 (open)     7,129 (open)
=================================  ==========================  ===============  ===============

Every other figure of the candidate is in the README's target table and
runs/ready_port.rst.

Release 1.2
-----------

Changes from 1.1:

- The threshold patch speeds paths to a setup margin of 10 ps at SS and runs its setup passes
  again after its hold swaps, whose guard is checked cell by cell before any swap and so had
  let several slowed cells on one path take the margin back. Setup rose from +0.6 ps to
  +13.8 ps at SS (157 cells faster, 22 slower); hold stays +7.2 ps at FF after the buffer
  patch (37 buffers, 74 nets). The RTL, outline, pins, grid and clock tree are those of 1.1,
  and so are the clock figures of the timing model.
- A fourth attempt at the clock trunk rule, a repair on the routed database with the free M4
  tracks blocked, left 196 pieces (runs/trunk_repair.rst); it is not in the flow, and the
  manufacturability item stays open with 189 pieces.

``signoff run signoff/herse_henc.toml --record`` at ``db2ee2a`` gives ``SIGNOFF PASS`` (29
checks pass, five have nothing to judge), and ``signoff run signoff/herse_henc.toml
--release`` at ``621ff6c`` on the same build gives ``SIGNOFF PASS`` (30 checks pass, ``record`` included, which compares
17 figures with runs/signoff.csv). The tag ``v1.2`` is on
``621ff6c``.

=================================  ==========================  ===============  ===============
target                             requirement                 release 1.2      release 1.1
=================================  ==========================  ===============  ===============
core clock, setup, every mode      1.11 ns at SS, slack >= 0   +13.8 ps (SS)    +0.6 ps (SS)
hold, every mode                   slack >= 0                  +7.2 ps (FF)     +7.2 ps (FF)
cells                              about 50,000 planned        85,187           85,186
clock trunks on M5 and M6          0 pieces off M5 and M6      189 (open)       189 (open)
=================================  ==========================  ===============  ===============

Every other figure is that of 1.1. The rebuild from an empty build area was not repeated.

The 189 pieces above are the former check's count, which excused trunk wire within 0.5 um of
a pin. The exact check of ``805b197`` derives the landing length of each via stack from the
kit and counts every other trunk piece below M5. On the detailed-routing database of this
release's flow rebuilt from a clean checkout, whose trunk wiring gives the same 189 pieces
under the former count, it finds 7,129 pieces (M4 2,863, M3 2,110, M2 2,156); trunk spacing
measured on the routed shapes, reserved tracks and padding are 0 (runs/trunk_exact.rst). The
clock trunk rule is missed by that figure in every release so far.

Release 1.1
-----------

Release 1.1 contains the RTL of commit ``fd1e344``, the flow of ``bac075f`` (unchanged for
``make final`` up to ``bfdcbc8``) and the views of ``bac075f``. Its figures come from the
database that flow built (runs/signoff_buffers.rst) and from the sign-off runs at
``bac075f`` and ``bfdcbc8``.

Changes from 1.0:

- The buffer patch is a stage of ``make final``: after the threshold swaps on the routed
  database it adds buffers for the last hold and slew misses and routes the changed nets
  again (36 buffers, 72 nets). Hold at FF rose from +0.5 ps to +7.2 ps; setup stays +0.6 ps
  at SS. The RTL, the outline, the pins, the grid and the clock tree are those of 1.0; the
  clock figures of the timing model differ by 0.1 ps at most.
- The threshold patch's extraction is the extraction check (``flow/extract_check.tcl``), whose
  list of drivers without parasitics the buffer patch is held to.

``signoff run signoff/herse_henc.toml --record`` at ``bac075f`` gives ``SIGNOFF PASS`` (29
checks pass, five have nothing to judge), and ``signoff run signoff/herse_henc.toml
--release`` at ``bfdcbc8`` on the same build gives ``SIGNOFF PASS`` (30 checks pass, ``record`` included, which compares
17 figures with runs/signoff.csv). The tag ``v1.1`` is on
``bfdcbc8``.

=================================  ==========================  ===============  ===============
target                             requirement                 release 1.1      release 1.0
=================================  ==========================  ===============  ===============
core clock, setup, every mode      1.11 ns at SS, slack >= 0   +0.6 ps (SS)     +0.6 ps (SS)
hold, every mode                   slack >= 0                  +7.2 ps (FF)     +0.5 ps (FF)
worst data slew                    at most 320 ps              287.8 ps (SS)    315.4 ps (SS)
cells                              about 50,000 planned        85,186           85,150
clock trunks on M5 and M6          0 pieces off M5 and M6      189 (open)       189 (open)
=================================  ==========================  ===============  ===============

Every other figure of the table below is the same in both releases. The manufacturability
item stays open after a fourth attempt, a repair on the routed database with the free M4
tracks blocked, which left 196 pieces (runs/trunk_repair.rst). The timing model check gives
the same figures as 1.0's (418 arcs a corner, 0 of 21 groups outside). The rebuild from an
empty build area was not repeated for 1.1's database; its build ran the leaf route stage
again, which gave a database byte-identical to 1.0's, and did not run the stages before it.

Release 1.0
-----------

Release 1.0 contains the RTL of commit ``fd1e344``, the flow of ``6d02c10`` and the views of
``7819d17``. Its figures come from the database that flow built (runs/signoff_pass.rst) and
from the sign-off runs at ``7819d17``.

Verdict (1.0)
~~~~~~~~~~~~~

``signoff run signoff/herse_henc.toml`` gives ``SIGNOFF PASS``: 29 checks pass, five have
nothing to judge (``frozen``: the configuration freezes nothing; ``antenna``: the kit has no
antenna rules; ``levels``: no macro is a hardened block; ``faults``: no fault listed;
``record``: the figures were written to runs/signoff.csv, not compared).

``signoff run signoff/herse_henc.toml --release`` on the same build and commit gives
``SIGNOFF PASS``: 30 checks pass (the 29 above and ``record``, which compares 17 figures with
runs/signoff.csv), four have nothing to judge. The release bars hold: nothing was open under
a sign-off check. The tag ``v1.0`` is on commit ``7819d17``, whose RTL, flow and views these
runs judged; later commits change records and notes only.

The project's manufacturability check fails on the clock trunks alone (189 wire pieces off
M5/M6), which stays an open item below.

Results against the targets (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==========================  ==================================  ===============================
target                             requirement                 release 1.0                         from
=================================  ==========================  ==================================  ===============================
core clock, setup, every mode      1.11 ns at SS, slack >= 0   +0.6 ps (func, SS)                  sign-off ``slack``
hold, every mode                   slack >= 0                  +0.5 ps (FF)                        sign-off ``slack``
slew, capacitance, fanout          Liberty and SDC limits      pass                                sign-off ``electrical``
clock pin slew                     at most 60 ps at TT         33.8 ps                             sign-off ``clocks``
throughput                         one group per 2,500 cycles  2,480 cycles                        sign-off ``goals``
SLVT share                         at most 35% of cells        4.4%                                ``make check-targets``
outline                            fixed at RTL freeze         206.66 x 238.95 um die              sign-off ``goals``
cells and area                     about 50,000 planned        85,150 cells, 11,693 um2            final report, sign-off
reserved tracks                    0 shapes                    0                                   ``make check-manufacturing``
padding                            0 unpadded sides            0                                   ``make check-manufacturing``
clock trunks on M5 and M6          0 pieces off M5 and M6      189 (open)                          ``make check-manufacturing``
trunk spacing                      double spacing              0 faults                            ``make check-manufacturing``
static IR drop, ``VDD``            within 2%                   1.83%                               sign-off ``ir``
static IR drop, ``VSS``            within 2%                   1.20%                               sign-off ``ir``
routing                            no violation                pass                                sign-off ``routing``
DRC                                no class beyond a stock     pass (101 windows)                  sign-off ``drc``
                                   block's
LVS                                every pin on its net        pass                                sign-off ``lvs``
power                              reported                    71.6 mW at TT                       sign-off ``power``
scan shift                         every chain                 16 of 16                            ``make scan-check``
four-state after reset             no control output unknown   pass                                ``make four-state``
=================================  ==========================  ==================================  ===============================

Timing model check (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~

``make model-check`` puts each corner's model in place of the block and compares every port
arc with flat timing of the routed netlist and its parasitics under the functional
constraints, within 3 ps or 2%. ``make model-check-bad`` slows one arc of a copy of the SS
model by 20 ps and must fail on that port alone. Setup and hold agree by construction, since
the view step writes them from the same derated flat timing; the clock-to-output arcs are
judged in earnest.

======  ============  ===================  ==============================================
corner  arcs          port groups outside  largest clock-to-output difference
======  ============  ===================  ==============================================
SS      418           0 of 21              7.6 ps at ``scan_out[1]`` (limit 11.1)
TT      418           0 of 21              5.0 ps at ``scan_out[1]`` (limit 8.1)
FF      418           0 of 21              3.5 ps at ``scan_out[1]`` (limit 6.5)
======  ============  ===================  ==============================================

Open items (1.0)
~~~~~~~~~~~~~~~~

- Clock trunks: 189 trunk wire pieces off M5 and M6 (M4 83.6 um, M3 22.3 um), short jogs of
  the detailed router; trunk spacing, reserved tracks and padding are clean. Three attempts
  missed zero (101 pieces with the layer range alone, 47 with a trunk pass ahead of the
  signals on a test database, 189 with M7 closed); see runs/trunk_pass.rst and
  runs/clock_leaf_slew.rst.
- Thin timing margins: setup +0.6 ps at SS and hold +0.5 ps at FF.
- The buffer patch on the routed database is not in the flow; it now routes clean on the
  release database's threshold patch (runs/eco_buffers.rst).
- The static drop on ``VDD`` (1.83%) misses the 1.5% aim, inside the 2% limit.
- ``make signoff`` exits 1 while the manufacturability check fails. From an empty build area
  it rebuilt the signed-off database byte for byte and printed ``SIGNOFF PASS herse_henc: 30
  passed`` (runs/signoff_pass.rst).
