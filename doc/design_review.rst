Design review
=============

The plan was reviewed against the product requirements before the RTL was written. Each
finding below gives the failing case, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. The last column says whether that test
or run has been done; a finding whose cover has not run is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Groups back to back, group g split (0..0)(1..7). PFX of group g+1 rewrites slot 0 about
       262 cycles after g's last token, while block 2's counts (slot 7 minus slot 0) were read
       at about 610. A symbol used in both blocks gets count 0 and no code.
     - serious
     - CB reads the first two blocks' counts straight after SPLIT. PFX writes a slot only when
       no unread block of the previous group ends at it or starts after it.
     - bench run ``prefix_release``: groups split after windows 0, 1 and 2, groups of three to
       eight blocks, every word compared with the model
     - passed, bench run ``prefix_release`` (commit ``0e5ea86``)
   * - DR-2
     - A block with 286 used symbols: 285 dependent merges, 284 depth steps, a sort and 316
       run-length steps at one a cycle give O of at least 1,255 and a period of 2,676 cycles.
     - serious
     - Two-stage CB, depths and lengths two a cycle, run-length coding four lengths a cycle,
       table write under HDR. Budget O = 455 + 2n. The RTL as built is slower: CB front end
       112 + n, emit 177 and HDR 130 after the last token, so O = 601 + n + H for one block and
       615 + n1 + H1 + H2 + stall for two. No RTL change for it in this release.
     - cycle model in the specification; ``FIGURE group_cycles`` of bench run ``workload``,
       whose case holds one block of 286 symbols, 286 + 286 and a one-window first block of
       257 ahead of 286, held to 2,500 by the sign-off goal
     - missed: workload figure 2,553 cycles, the mean of two periods (largest single period
       3,002), set by the one-window first block of 257 ahead of 286 (specification,
       Throughput as built); pending
   * - DR-3
     - Every group split (0..0)(1..7): block 2 is ready about 250 cycles after block 1 is
       packed, against 60 budgeted. A mean over split points hid it.
     - serious
     - CB pipelining as in DR-2. The figure is half the largest interval between the starts of
       groups two apart (SR-3), on a workload that includes the one-window first block.
     - bench run ``workload``
     - missed: see DR-2; the one-window first block is in the workload
   * - DR-4
     - The 72-word drain of window 7 paces slot 7, and seven more 20-cycle runs follow, about
       226 cycles against 200.
     - serious
     - Pricing runs word by word as the drain produces slot 7, one accumulator per run.
     - cycle model; bench run ``workload``
     - drain, pricing, split and first count request take 189 cycles in the traced workload run (plan 175); period goal still missed (DR-2)
   * - DR-5
     - With SRAM hold buffers the 16-lane design is about 51,000 cells, so "nearest 50,000"
       picks 15 lanes, whose pricing breaks the period.
     - serious
     - ``LANES`` is the value nearest 50,000 placed cells among those whose modelled period
       meets 2,500 cycles. Hold buffers are in the size estimate.
     - first synthesis count and the cycle model, recorded in the specification and runs/
     - done: only 16 lanes come near 2,500 in the cycle model, so ``LANES`` = 16; first synthesis 65,961 cells, corrected in the specification
   * - DR-6
     - One used distance code, or the end-of-block-only block: the two-queue method gives
       length 0, which decoders reject.
     - serious
     - Every code has at least two used symbols (symbols 0 and 1 added with weight 1).
     - bench run ``code_corners`` (one distance code, no distance code, end-of-block-only
       block), each decoded by the model's zlib check
     - passed, bench run ``code_corners``
   * - DR-7
     - ``rst_n`` pulsed in mid-traffic while the match engine kept sending: its next match
       pointed before the new stream.
     - serious
     - ``rst_n`` resets the whole channel. The block starts a new stream and sets a sticky
       core-reset flag in the ring domain.
     - bench run ``resets``: core reset in mid-traffic, token in the first allowed cycle
     - passed, bench run ``resets``
   * - DR-8
     - Capture or update during a core reset: stale status, a late snapshot overwrote
       settings in transit, a second update rewrote the shadow while pending.
     - serious
     - Status published continuously into the ring domain; capture copies it on its own edge;
       status bits for core in reset and transfer pending; the shadow is held while pending.
     - bench run ``ring``: capture and update during a core reset, two updates back to back
     - passed, bench run ``ring``
   * - DR-9
     - enable = 0 stopped the core at a group start, and enable = 1 then waited for a group
       start that never came.
     - serious
     - Settings apply at a group boundary, or at once when no group is open.
     - bench run ``settings``: enable off and on mid-group and while idle
     - passed, bench run ``settings``
   * - DR-10
     - The 15-bit limit can never act, and the trial length never exceeds 12.
     - minor
     - The specification states the bound. No 15-bit limiter is built. The 7-bit
       code-length limit is reachable.
     - bench run ``code_corners``: a code-length code that needs the 7-bit limit
     - passed, bench runs ``code_corners`` (7-bit limit acts) and ``count_corners`` (a 15-bit code, the longest the bound allows)
   * - DR-11
     - A ring shift in the two ring cycles after ``ring_rst_n`` rises was lost.
     - minor
     - The interface note states when each reset ends and the waits after it.
     - bench runs ``resets`` and ``ring``: accesses in the first allowed cycle
     - passed, bench runs ``resets`` and ``ring``
   * - DR-12
     - Group g's pricing runs after group g+1 starts, so a change applied at g+1's start
       reached g.
     - minor
     - Settings are copied per group.
     - bench run ``settings``: ``hdr_base`` and split enable changed at group boundaries
     - passed, bench run ``settings``
   * - DR-13
     - H0/H1 named both the histogram memories and the header settings.
     - minor
     - The settings are ``hdr_base`` and ``hdr_per_symbol``.
     - none needed (naming)
     - closed
   * - DR-14
     - All lane logic between P0 and P1 would be about 58% dense, with about 1,000 macro pins.
     - minor
     - Only capture registers and subtractors sit in the channel.
     - density map of the first placed run
     - checked on the first placed run: the channel between P0 and P1 is nearly empty (runs/place_first.rst)
   * - DR-15
     - A full header held in flops costs 2,000 to 3,500 cells.
     - minor
     - Header words in K's spare words 143 to 255.
     - every bench run (headers are replayed from K)
     - passed, every bench run
   * - DR-16
     - ASAP7's only asynchronous-reset flop has no scan pins.
     - minor
     - ``tok_ready`` and ``out_valid`` come from scan flops gated by the synchronized reset.
     - scan shift simulation through every chain
     - passed on the final database of the frozen RTL, 16 chains (runs/route_frozen.rst)

Second review
-------------

A second reading of the plan against the requirements gave five more cases. Each has a test or
check that was run on the design as it stands; the last column gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SR-1
     - A core reset while H0 holds counts, or random histogram contents at power-up: a token
       accepted before both banks are clear would count on top of stale words.
     - serious
     - HIST already cleared all 72 words of both banks after every reset, but ``tok_ready``
       rose at the first edge and two tokens could wait in the skid buffer. ING now holds
       ready low until the clear ends (first high at edge 83); the interface note states it.
     - bench run ``hist_clear`` (random power-up contents, reset with counts in H0, tokens
       offered at once) and the ``tok_ready`` check after every core reset
     - fixed; fails with the clear skipped, passes on the RTL
   * - SR-2
     - Rails every 270 nm against reserved M6 tracks every 256 nm: a straight via stack from
       about a quarter of the rails would land on or beside a reserved track.
     - serious
     - Already handled: each stack jogs on M5 to the nearest free M6 track.
     - floorplan check: rails without a stack, macro supply pins off the grid, supply shapes
       within spacing of a reserved track
     - already handled: 0 of 1,481 rails without a stack, 0 of 18 macro supply pins off the
       grid, 0 supply shapes near a reserved track
   * - SR-3
     - Two token banks make the periods between group starts alternate (about 2,048 and
       2,047 + O); the largest single period exceeds 2,500 although the mean meets the plan.
     - serious
     - The figure is half the largest interval between the starts of groups g and g + 2, the
       sustained rate; the largest single period is printed beside it. The limit is unchanged.
     - bench run ``workload``
     - figure redefined; still missed at 2,553, the mean of two periods (DR-2); pending
   * - SR-4
     - A literal with stale distance or length fields was dropped as malformed, so a byte was
       missing from a valid stream.
     - serious
     - Bits 31:9 of a literal are ignored by the check, the distance counts and PACK.
     - stale fields in the random traffic of every run and a directed stale-literal stream in
       ``stream_ends``, all decoded
     - fixed; fails on the former check, passes on the RTL
   * - SR-5
     - A trunk on an M6 track beside a reserved track keeps only normal spacing to a wire the
       chip may later route there.
     - serious
     - The trunk rule of double spacing also holds against the reserved-track obstructions; the
       manufacturability check counts trunk shapes closer than twice the minimum spacing to a
       reserved track, taken as a wire.
     - manufacturability check ``TRUNK_SPACING`` on the routed database
     - still open: every M6 trunk shape is on the middle free track, but 27 M7 shapes of nine
       trunk jogs sit beside reserved M7 tracks on the routed database of the frozen RTL (the
       trunk stubs, runs/route_frozen.rst)
