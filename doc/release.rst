Herse-HENC release
==================

This release hands the block ``herse_henc`` to chip integration: the block-splitting Deflate
Huffman encoder in ASAP7 at 900 MHz, one flat level with nine SRAM macros. It is built from
commit ``<release: commit>`` with ``make signoff`` from a clean checkout, and its views are
published by ``make views publish-views``. The integration notes describe each view and how to
place, supply, clock and time the block.

Figures written as ``<release: ...>`` are taken from the release run's reports and logs, with
the command or report named in the last column.

Verdict
-------

``signoff run signoff/herse_henc.toml`` gives ``<release: verdict line>``.
``<release: signed off, or the open items below that keep it from being signed off>``

Results against the targets
---------------------------

=================================  ==========================  ==================================  ===============================
target                             requirement                 release                             from
=================================  ==========================  ==================================  ===============================
core clock, setup, every mode      1.11 ns at SS, slack >= 0   ``<release: worst setup slack>``    sign-off ``slack``
hold, every mode                   slack >= 0 at FF            ``<release: worst hold slack>``     sign-off ``slack``
slew, capacitance, fanout          Liberty and SDC limits      ``<release: result>``               sign-off ``electrical``
throughput                         one group per 2,500 cycles  ``<release: group_cycles>``         bench ``test=workload``
SLVT share                         at most 35% of cells        ``<release: share>``                ``make check-targets``
outline                            fixed at RTL freeze         206.66 x 238.95 um die              floorplan log
cells and area                     about 50,000 planned        ``<release: cells, cell area>``     final report
reserved tracks                    0 shapes                    ``<release: RESERVED count>``       ``make check-manufacturing``
padding                            0 unpadded sides            ``<release: PADDING count>``        ``make check-manufacturing``
clock trunks on M5 and M6          0 pieces off M5 and M6      ``<release: TRUNK count>``          ``make check-manufacturing``
trunk spacing                      double spacing              ``<release: TRUNK_SPACING count>``  ``make check-manufacturing``
static IR drop, ``VDD``            within 2%                   ``<release: VDD drop>``             sign-off ``ir``
static IR drop, ``VSS``            within 2%                   ``<release: VSS drop>``             sign-off ``ir``
routing                            no violation                ``<release: result>``               sign-off ``routing``
DRC                                no class beyond a stock     ``<release: result>``               sign-off ``drc``
                                   block's
LVS                                every pin on its net        ``<release: result>``               sign-off ``lvs``
power                              reported                    ``<release: power>``                sign-off ``power``
scan shift                         every chain                 ``<release: chains passed>``        ``make scan-check``
four-state after reset             no control output unknown   ``<release: result>``               ``make four-state``
=================================  ==========================  ==================================  ===============================

Views
-----

================================  ====================================================  ==================================
view                              check                                                 release
================================  ====================================================  ==================================
``herse_henc.gds``                sign-off ``drc`` and ``lvs``                          ``<release: result>``
``herse_henc.v``                  sign-off ``equiv``, ``rtl`` and ``gatesim``           ``<release: result>``
``herse_henc_power.v``            written from the same database as ``herse_henc.v``    ``<release: VDD and VSS ports>``
``herse_henc.lef``                ``ABSTRACT`` lines of the view log                    ``<release: reserved tracks open,
                                                                                        M9 pin shapes of VDD and VSS>``
``herse_henc_*.lib``              ``make model-check``, each corner                     ``<release: PASS or FAIL by
                                                                                        corner, largest difference>``
``herse_henc.spef``               sign-off ``parasitics``                               ``<release: result>``
``herse_henc_*.sdc``              sign-off ``sdc``                                      ``<release: result>``
``herse_henc_manufacturing.txt``  ``make check-manufacturing``                          ``<release: PASS or FAIL>``
================================  ====================================================  ==================================

The LEF abstract and the Liberty models in ``views/`` are the ones that sign-off's ``rebuilt``
check compares with the views just built.

Timing model check
------------------

``make model-check`` puts each corner's model in place of the block and compares every port
arc with flat timing of the routed netlist and its parasitics under the functional
constraints, within 3 ps or 2%. ``make model-check-bad`` slows one arc of a copy of the SS
model by 20 ps and must fail on that port alone.

======  ==========================  ==========================  ===================================
corner  arcs compared               port groups outside         largest difference, group and arc
======  ==========================  ==========================  ===================================
SS      ``<release: count>``        ``<release: count>``        ``<release: figure and arc>``
TT      ``<release: count>``        ``<release: count>``        ``<release: figure and arc>``
FF      ``<release: count>``        ``<release: count>``        ``<release: figure and arc>``
======  ==========================  ==========================  ===================================

Open items
----------

``<release: each row of the pending list at release, with its figure and cause>``

What was not run
----------------

``<release: every check that was not run on the release database, and why>``
