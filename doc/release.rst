Herse-HENC release
==================

This release hands the block ``herse_henc`` to chip integration: the block-splitting Deflate
Huffman encoder in ASAP7 at 900 MHz, one flat level with nine SRAM macros. It is built from
a clean checkout with ``make signoff``, and its views are published by ``make views
publish-views``. The integration notes describe each view and how to place, supply, clock and
time the block.

Release 1.0 is not made yet: it needs a database that sign-off passes. This note gives the
candidate of commit ``d0239c6`` (runs/route_release.rst), whose figures the tables hold, and
what keeps it from release.

Verdict
-------

``signoff run signoff/herse_henc.toml`` on the candidate gives ``SIGNOFF FAIL``: 27 checks pass, ``rtl`` fails and ``clocks``
is open. The run with
``--release`` was not made, since a pending row stops it.

Results against the targets
---------------------------

=================================  ==========================  ==================================  ===============================
target                             requirement                 candidate                           from
=================================  ==========================  ==================================  ===============================
core clock, setup, every mode      1.11 ns at SS, slack >= 0   +4.6 ps (func, SS)                  sign-off ``slack``
hold, every mode                   slack >= 0                  +3.0 ps (FF)                        sign-off ``slack``
slew, capacitance, fanout          Liberty and SDC limits      pass                                sign-off ``electrical``
clock pin slew                     at most 60 ps at TT         70.9 ps on 9 pins (open)            sign-off ``clocks``
throughput                         one group per 2,500 cycles  2,480 cycles                        sign-off ``goals``
SLVT share                         at most 35% of cells        4.2%                                ``make check-targets``
outline                            fixed at RTL freeze         206.66 x 238.95 um die              sign-off ``goals``
cells and area                     about 50,000 planned        85,380 cells, 11,576 um2            final report, sign-off
reserved tracks                    0 shapes                    0                                   ``make check-manufacturing``
padding                            0 unpadded sides            0                                   ``make check-manufacturing``
clock trunks on M5 and M6          0 pieces off M5 and M6      159 (open)                          ``make check-manufacturing``
trunk spacing                      double spacing              36 faults on M7 (open)              ``make check-manufacturing``
static IR drop, ``VDD``            within 2%                   1.83%                               sign-off ``ir``
static IR drop, ``VSS``            within 2%                   1.18%                               sign-off ``ir``
routing                            no violation                pass                                sign-off ``routing``
DRC                                no class beyond a stock     pass (101 windows)                  sign-off ``drc``
                                   block's
LVS                                every pin on its net        pass                                sign-off ``lvs``
power                              reported                    71.5 mW at TT                       sign-off ``power``
scan shift                         every chain                 16 of 16                            ``make scan-check``
four-state after reset             no control output unknown   pass                                ``make four-state``
=================================  ==========================  ==================================  ===============================

Timing model check
------------------

``make model-check`` puts each corner's model in place of the block and compares every port
arc with flat timing of the routed netlist and its parasitics under the functional
constraints, within 3 ps or 2%. ``make model-check-bad`` slows one arc of a copy of the SS
model by 20 ps and must fail on that port alone. Setup and hold agree by construction, since
the view step writes them from the same derated flat timing; the clock-to-output arcs are
judged in earnest.

======  ============  ===================  ==============================================
corner  arcs          port groups outside  largest clock-to-output difference
======  ============  ===================  ==============================================
SS      418           0 of 21              7.5 ps at ``scan_out[4]`` (limit 10.4)
TT      418           0 of 21              4.9 ps at ``scan_out[7]`` (limit 7.8)
FF      418           0 of 21              3.5 ps at ``scan_out[7]`` (limit 6.3)
======  ============  ===================  ==============================================

Open items
----------

- The RTL comparison: synthesis dropped four ``key_symbol`` flops of the header builder, and
  the 30 ``less`` registers that they feed could not be paired. The RTL now stores one rank
  step (commit ``fd1e344``) and ``rtl`` passes on its synthesized netlist; no routed database
  of that RTL is signed off yet.
- Clock pin slew on the leaves of PACK's distance-table gates (70.9 ps against 60 ps at TT);
  the attempts so far are in runs/clock_leaf_slew.rst.
- Clock trunks off M5 and M6 (159 pieces) and trunk shapes on M7 beside reserved tracks (36);
  the flow now leaves M7 to the chip, not yet measured on a routed database.
