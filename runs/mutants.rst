Mutant survivors of the RTL testbench
=====================================

We ran the mutant check on the RTL with the testbench's nine runs, which already
passed with 99% line and 98.6% branch coverage::

    signoff run signoff/herse_henc.toml --only mutants --out build/signoff_mutants

It caught 23 of the 30 mutants drawn over all modules, where 26 are required, and 17
of the 20 drawn in control logic, where 14 are required. We read the RTL behind each
survivor to find the inputs that reach it, wrote a new vector case for the ones that
can reach an output, and argued the rest. The draw and the RTL were not changed.

Results
-------

=====================  ==========  ==========  ========
draw                   before      after       required
=====================  ==========  ==========  ========
all modules            23 of 30    26 of 30    26
control logic          17 of 20    18 of 20    14
=====================  ==========  ==========  ========

The new case
------------

The generator gained the case ``count_corners`` (three streams, 6,068 tokens) and the
testbench a tenth run, ``+test=count_corners``. It takes 0.3 s on the RTL. Every
existing case is unchanged (``python3 model/gen_cases.py --check`` passes), and the
nine earlier runs and the new one pass on the clean RTL.

- Stream 0 is one block in which seven literals of one 16-symbol histogram word (96 to
  100, 107 and 108) are each counted 256 times or more. The code builder keeps the
  high part of such a count in a list of at most eight entries per alphabet, and this
  stream fills seven of them from a single work store word.
- Stream 1 is a group whose split is (0..3), (4..6), (7..7). Symbol 101 is counted 822
  times over windows 0 to 6, where lg8 of the count sits one eighth below a
  trial length step (the specification, Cost estimate, Trial length). The one-run
  alternative (0..6) loses by less than that count, so one eighth of error in that
  logarithm changes the split. The generator searches with a fixed seed until both
  conditions hold.
- Stream 2 carries the lightest literal/length weights that build a depth-15 tree
  (1,972 tokens, weights 1, 1, ..., 6, 10, 16, ..., 754, where each depth needs the two
  previous totals plus one). Two symbols get 15-bit codes, so code-length symbol 15
  appears twice in the header, more often than symbol 17. The split is disabled for
  this stream so that the block stays whole.

The repeated check (``--out build/signoff_mutants_after``, 440 s on four cores) reports
every new catch in the run ``test=count_corners``. What is left::

    note: survivor 9 (all): rtl/henc_hist.sv:389: 'busy_q == 2'b00' stuck at 1 ...
    note: survivor 11 (all): rtl/henc_ring_serial.sv:99: u_ring.u_serial.status_acknowledge stuck at 0 ...
    note: survivor 18 (all): rtl/henc_hdr.sv:241: bit 0 of a constant inverted in 'prefix_size >= 7'd42' ...
    note: survivor 19 (all): rtl/henc_clock_gate.sv:12: u_cost.u_sum_gate.enable_latched stuck at 1
    note: survivor 98 (control): rtl/henc_prefix.sv:355: ...
    note: survivor 100 (control): rtl/henc_pack.sv:222: ...

The check still reports FAIL, but only because the pending row
``herse_henc:mutants:all`` now covers nothing and must be removed.

Survivors
---------

We repeated each mutant's own command with ``+test=count_corners`` in place of its
last run. The bench reports, for example::

    [4839000] cycle 4360: output word 0 differs
    BENCH FAIL test=count_corners case=count_corners

==========  =============================================  ========================================
mutant      change                                         outcome
==========  =============================================  ========================================
4 (all)     side list word bit 0 stuck at 1, lane 11,      caught by stream 0, output word 0: the
            sixth entry (``henc_cb_intake.sv`` line 132)   entry of symbol 107 names word 7
6 (all)     weight tie term stuck at 1 for code-length     caught by stream 2, output word 289
            symbol 15 (``henc_small_builder.sv`` 111)
9 (all)     hist idle ignores the busy banks               no input reaches it, see below
            (``henc_hist.sv`` 389)
11 (all)    ring status copy sampled on every cycle of     no input reaches it, see below
            the request (``henc_ring_serial.sv`` 99)
12 (all)    lane 5 log mantissa bit 0 stuck at 1 for       caught by stream 1, output word 112: run
            counts 512 to 1,023 (``henc_cost_log.sv`` 17)  (0..6) becomes the cheaper choice
18 (all)    ``prefix_size >= 42`` becomes ``>= 43`` in     no input reaches it, see below
            the second prefix piece (``henc_hdr.sv`` 241)
19 (all)    cost sum stage clock gate always open          no input reaches it, see below
            (``u_cost.u_sum_gate``)
90 (ctrl)   lane 3 writes side list entry 6 whatever       caught by stream 0, output word 0: entry
            its place (``henc_cb_intake.sv`` 130)          6 names lane 15
98 (ctrl)   bit 1 of the next ``accept_word`` inverted     open, not analysed in this pass
            in the prefix job state (``henc_prefix.sv``)
100 (ctrl)  packer table read also on a flush item         open, an extra read whose data the flush
            (``henc_pack.sv`` 222)                         item does not use
==========  =============================================  ========================================

Mutant 4 and mutant 90 need six and seven heavy literal counts in one block. No earlier
case had more than three, because 2,049 counts leave room for at most eight of them.
Mutant 6 needs a 15-bit code. We first took that to be out of reach within one group,
as a chain of Fibonacci-like weights needs 2,206 counts. A search over small trees
with the reference model showed that balanced subtrees reach depth d with fewer counts
(3, 5, 9, 15, 25 for depths 2 to 6, so 1,973 for depth 15), and stream 2 is built that
way.

The four mutants that no input can expose:

- Mutant 9. A bank is busy from its first counted token until its window record is
  drained. Every counted token belongs to an open group, so the ingest unit is not idle
  then. When the group closes, the window record enters the close queue in the same
  cycle, and the queue stays non-empty until the drain that clears the bank. The status
  idle bit is the AND of all units, so dropping the busy term never changes it.
- Mutant 11. The core changes its status word only in the cycle that raises its
  request, and it raises the request only after the ring's acknowledge has fallen,
  which follows the ring's synchronized request falling. Sampling again while the
  synchronized request stays high therefore copies the same word. That argument does
  not hold across a ring reset: the request that is up when the reset ends can carry a
  word taken before the end, and the ring copied it. The ring now acknowledges that
  request without a copy, and the ring run catches the mutant (After the release
  fixes, below).
- Mutant 18. The comparison only differs at ``prefix_size = 42``, where both arms give
  an append count of zero. The size is 29 + 3 HCLEN and never equals 42 anyway.
- Mutant 19. The sum registers load on every cycle instead of only after a valid
  product. They are read only through the accumulator gates, which open on
  ``sum_valid``, and ``sum_valid`` is set exactly in the cycle after the valid product
  that loads them in either design.

Not checked
-----------

- The arguments for mutants 9, 11, 18 and 19 are by reading, not by a formal proof. The
  mutant check's own proofs for them stopped undecided.
- Mutant 98 in the control draw was not analysed, and mutant 100 was not tested beyond
  its reading. The control draw passes without them.
- Coverage and the gate-level runs were not repeated with the tenth run. The tenth run
  adds about 1 s to every gate-level pass.

After the later RTL changes
---------------------------

The pricing-to-split trim and the two four-state fixes moved the draw's numbers. The rerun
caught 26 of 30 over all modules and 18 of 20 in control logic, with the same six survivors
under new numbers (runs/scan_and_x.rst). The survivor in the cost unit's clock gate now sits
one stage later, after the stage that the trim added; the argument above still holds for it,
since the gated registers are read only under the valid that follows their load.

After the release fixes
-----------------------

The ingest unit's settings snapshots, the ring's first handshake after a ring reset and the
new bench cases moved the draw again. On the merged RTL and bench::

    signoff run signoff/herse_henc.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants_new -j 3
    PASS  mutants 2 of 2 (484 s): all 86.667 % (at least 85), 26 of 30 caught;
          control 90 % (at least 70), 18 of 20 caught (2 proved equivalent)

Before the two added passes of ``open_group`` the same check caught 25 of 30. Three
survivors sat in the new logic of the ingest unit:

=====================================  ===========================================  ==================
mutant                                 change                                       outcome
=====================================  ===========================================  ==================
9 (all)                                ``second_settings_q[8]`` stuck at 0, so a    caught by
                                       group whose first well-formed token waits    ``open_group``
                                       behind a malformed token takes hdr_base 6    (output word 764)
                                       for 70
100 (control)                          ``!port_malformed`` inverted in the opener   caught by
                                       flag, so a waiting malformed token keeps     ``open_group``
                                       ``tok_ready`` running under enable 0         (``tok_ready``
                                                                                    high with enable
                                                                                    0 and only a
                                                                                    malformed token
                                                                                    inside)
19 (all)                               bit 0 of ``~distance_allowed`` stuck at 1    survives
                                       in the port-side token check
=====================================  ===========================================  ==================

The status mutant, ``status_acknowledge`` stuck at 0 in the ring's sample term (13 in this
draw), is caught by the ring run's ring reset sweep.

Mutant 19 makes the port-side check call a well-formed match with distance code 4 or more
and distance extra bit 0 set malformed, so such a token does not count as opening a group
for ``tok_ready``. Its only effect is the timing of ``tok_ready`` while such a token waits
alone for its token bank under enable 0: the clean RTL lets one more token in, the mutant
holds ``tok_ready`` low until the bank is released. The group still takes every token and
the output is the same. The interface note lets ``tok_ready`` fall while the token buffer for
the next group is not free, so no bench check can fail the mutant without going beyond it.
The other survivors are those above (10, 21 and 22 in the all draw, 99 and 102 in the
control draw, for 9, 18, 19, 98 and 100 before).

Not checked: gate-level runs of the two added passes are part of the full sign-off run
(runs/release_fixes.rst), not of this one.

After the ready mend
--------------------

The ready decision's new terms in the ingest unit and the added ``open_group`` passes moved
the draw again (``signoff run signoff/herse_henc.toml --only design,bench,coverage,mutants``
on the merged RTL and bench): 26 of 30 caught over all modules and 18 of 20 in control logic.
The survivors are the same six under the numbers 9 (HIST idle), 19 (port-side token check),
21 (HDR constant), 22 (COST clock gate latch), 99 (PREFIX state) and 101 (PACK read enable).
Mutant 19 now reaches ``tok_ready`` through the port state: a well-formed match that the
mutant calls malformed opens no group at the port, so under enable 0 ``tok_ready`` falls
until the take side opens the group when the token bank is released. The group still takes
every token and the output is the same, and the interface note lets ``tok_ready`` fall while
the token buffer for the next group is not free, so the argument above still holds.
