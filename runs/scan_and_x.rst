Scan shift and four-state checks
================================

Two checks of our own run beside sign-off: a shift through every scan chain of the placed
database (``make scan-check``) and a four-state simulation after reset (``make four-state``).
Each has a damaged input that must fail (``make scan-check-bad``, ``make four-state-bad``).
Both simulate in Icarus with cell models that Yosys writes from the kit's slow-corner Liberty,
read in place, and with our own model of the ICG cells, which the Liberty reader leaves out.
The macros use the behavioural models in ``rtl/macro_models``, whose memories start unknown.

The first runs below used ``build/flow/5_3_place.odb`` and ``build/flow/1_synth.v`` as built
before commit ``4d099fe``. Both files predate the working-tree edits of ``henc_cost.sv`` and
``henc_split.sv``. We ran the four targets with ``make -o`` on those files so that the flow
was not rebuilt, each on one thread. The four-state run was repeated after the fixes
described under "Fixes", on a fresh synthesis of commit ``561c143``.

Scan shift
----------

OpenROAD writes the netlist from the database without the tap and filler cells. A script walks
each chain back from ``scan_out[i]`` to ``scan_in[i]`` through buffers, inverters and SDFH
flops, and counts its flops and inversions. A chain that does not reach its scan input, or a
scan flop on no chain, fails. The testbench then shifts with ``scan_en`` and ``scan_mode`` at 1
and both resets released. ``clk`` runs at 10 ns and ``ring_clk`` at 13 ns, so a flop on the
wrong clock breaks its chain. The first 96 bits into each chain are random. After the chain's
length in shifts, each must appear at ``scan_out``, inverted when the count of inversions is odd.
The bits that follow are zero, which keeps activity low: the simulation took 138 s with every
bit random and 51 s with this pattern.

::

  CHAIN 7: 768 flops, 768 inversions, traced
  CHAIN 15: 325 flops, 325 inversions, traced
  PASS chain 0: 767 flops,     inverting, 96 bits after 767 shifts
  PASS chain 2: 768 flops, not inverting, 96 bits after 768 shifts
  PASS chain 15: 325 flops,     inverting, 96 bits after 325 shifts
  SCAN SHIFT PASS 16 chains
  SCAN CHECK PASS build/flow/5_3_place.odb

All 11,836 scan flops are on the 16 chains, and each chain has only the inversions of its flops.
The damaged copy leaves open the scan input of the middle flop of chain 7. Both the trace and
the shift catch it, and only on chain 7::

  CUT chain 7: SI of \dr_data[108]$_DFF_P_ left open, flop 385 of 768 back from scan_out[7]
  FAIL chain 7: pin SI of \dr_data[108]$_DFF_P_ is open or tied, 385 flops back from scan_out[7]
  FAIL 383 of 11836 scan flops are on no chain
  FAIL chain 7: scan_out[7] is x at shift 385, expected 1 from shift 0
  SCAN SHIFT FAIL 1 of 16 chains

Four-state simulation
---------------------

Icarus 13 (``-g2012``) does not compile the RTL. It stops first at the unpacked array parameter
``localparam int ORDER [19] = '{...}`` in ``henc_hdr.sv``, line 187 ("sorry: unpacked array
parameters are not supported yet"). With that line rewritten in a scratch copy of the current
RTL, 59 elaboration errors remain. Most are a loop variable that indexes a multi-dimensional
packed array followed by a further select, such as ``count[lane][11:8]`` in an ``always_comb``
loop (``henc_cb_intake.sv``, line 107: "A reference to a net or variable ('lane') is not
allowed in a constant expression"). Assignments of a ternary to an enum (``henc_pack.sv``, line
99; ``henc_cb_tally.sv``, line 690) want a cast, and ``henc_hdr_code.sv``, line 40 gives a
zero-width concatenation. The script therefore tries the RTL, prints the first error and
simulates ``build/flow/1_synth.v`` with the cell models.

Both resets are held for four cycles of their clocks. From the cycle after each reset ends,
every falling edge checks ``tok_ready``, ``out_valid``, ``out_last``, ``out_keep`` and ``ring_out``
for X or Z, and ``out_data`` too while ``out_valid`` is high. During the core reset
``tok_ready`` and ``out_valid`` must be 0. The first token is offered in the first cycle after the
core reset ends. The stream has 48 tokens (literals, and matches with extra bits), with
``out_ready`` low a quarter of the time. One ring capture and 159 shifts run meanwhile. The run
takes about one minute::

  FOUR STATE: Icarus does not compile the RTL: rtl/henc_hdr.sv:187: sorry: unpacked array parameters are not supported yet.
  FOUR STATE: simulating build/flow/1_synth.v
  FAIL out_last: unknown or wrong in 701 checks, first at 7770 ps, last at 784770 ps
  FAIL out_keep: unknown or wrong in 701 checks, first at 7770 ps, last at 784770 ps
  FAIL out_data with out_valid: unknown or wrong in 1 checks, first at 795870 ps, last at 795870 ps
  CHECKED 1616 core cycles, 174 ring cycles, 4 core reset cycles; 48 tokens, 7 words
  FOUR STATE FAIL 3 checks

The check fails on the design. ``tok_ready``, ``out_valid`` and ``ring_out`` stay known throughout,
and both handshakes are 0 during the reset.

- ``out_last`` and ``out_keep`` are unknown from the first cycle after the reset until the first
  word. ``henc_pack_output`` resets ``head_last_q`` and ``head_keep_q``, but loads them on every
  cycle without a word, because ``head_load`` is high while the head is empty. They then take
  ``emit_last`` and ``emit_keep`` from ``henc_pack``, which depend on ``s5_kind_q`` and
  ``s5_count_q``, and those are not reset. In the RTL ``out_last`` is X in the same way, while
  ``out_keep`` reads ``8'hff`` there only because an ``if`` on an unknown condition takes its
  else branch. Loading the two flags only with a word, or resetting ``s5_kind_q``, would
  remove both.
- One word of the first block carries X in its data (``bc99XadXX96660df``). We traced it to the
  header: ``henc_hdr`` writes code-table word 147 as ``0030XadXX96660df``. Its ``carry_code_q``
  in ``henc_hdr_code`` goes unknown at 766 ns. It takes a code-length code from ``codes`` of
  ``henc_small_builder`` for a length whose code is 5 bits long. We have not settled whether
  the RTL reads state that was never written, which would corrupt a header after power-up, or
  whether this is X pessimism of the gate-level netlist. A bench run of the RTL with random
  initial values (Verilator ``--x-initial unique``, ``+verilator+rand+reset+2``) against the
  reference model would tell.

Fixes
-----

``out_last`` and ``out_keep`` (commit ``971753a``). ``henc_pack_output`` now loads
``head_last_q`` and ``head_keep_q`` only when a word enters the head entry, from the skid
entry or from the packer. Until the first word they keep their reset values, 0 and
``8'h00``. The data word still loads on every cycle without a word, and the byte counter
reads ``head_keep_q`` only on a handshake, so no figure changes.

The header word is X pessimism of the netlist, not a read of unwritten state. The trace:

- The first register of ``henc_small_builder`` to turn from known to X after the reset is
  the code of symbol 1 in ``code_store``, in the first cycle of the code phase. One cycle
  later ``next_code[5]`` turns X too.
- ``next_code[4]`` was loaded at the depth-3 step of the level walk with ``code_base_next``
  = 12, while ``code_base`` took the same value as a known 12. The new ``next_code[4]``
  was ``001x000`` (bit 3 unknown). Every input of that load was known; only the entry's old
  value, never written since power-up, was X.
- In the RTL the load takes ``code_base_next`` whatever the old value is. ``emit_valid`` is
  0 during the level walk, so the increment branch of the same register does not apply.
  Synthesis merged the load and the increment (``next_code[d] +`` 0 to 2) into one sum in
  XOR form. The old bit reaches the flop's D on two paths that meet again, through an
  ``OA21`` and a ``NAND2``. For 0 and 1 the D does not depend on it, as in the RTL, but the
  four-state simulation cannot see that and gives X.
- Every entry that the code phase reads is written in the same build first. The code phase
  reads ``next_code[d]`` only for ``d`` up to ``max_length``. The level walk, or the base
  phase after a length reduction, writes ``next_code[2]`` to ``next_code[max_length]``, and
  the build start clears ``next_code[1]``. ``longer[d]`` is read only for ``d`` below
  ``max_length``, and is written on the same steps.
- The RTL bench passes from random initial values (Verilator ``--x-initial unique``), and
  the four-state stimulus run on the RTL in Verilator with
  ``+verilator+rand+reset+2`` and seeds 1 to 6 gives the same seven words in each run. Word
  3 is ``bc99eadff96660df``, where the netlist gave ``bc99XadXX96660df``.

The header would therefore not be corrupted after power-up. The check still needs a known
word, so the build start now clears every ``next_code`` entry instead of entry 1 only
(commit ``561c143``). No old value then meets the merged adder. The entries the code phase
reads take the same values as before, and the synthesized netlist has 66,053 cells against
66,113 before the clear.

After both fixes, on a fresh synthesis::

  FOUR STATE: Icarus does not compile the RTL: rtl/henc_hdr.sv:187: sorry: unpacked array parameters are not supported yet.
  FOUR STATE: simulating build/flow/1_synth.v
  CHECKED 1616 core cycles, 174 ring cycles, 4 core reset cycles; 48 tokens, 7 words
  FOUR STATE PASS

The seven words of the netlist run match the seven words of the RTL runs bit for bit,
``out_last`` and ``out_keep`` included.

In the damaged copy, the port ``tok_ready`` is driven X, while the logic inside keeps the
original net. It fails on that output::

  FAIL tok_ready: unknown or wrong in 3008 checks, first at 6660 ps, last at 3344430 ps
  FAIL tok_ready 0 in the core reset: unknown or wrong in 4 checks, first at 1110 ps, last at 4440 ps
  FOUR STATE FAIL 6 checks

On the fixed netlist the damaged copy still fails, now with 4 checks: ``out_last`` and
``out_keep`` no longer fail, and since the testbench never sees ``tok_ready`` high, it counts
no token as taken::

  FAIL tok_ready: unknown or wrong in 3008 checks, first at 6660 ps, last at 3344430 ps
  FAIL tok_ready 0 in the core reset: unknown or wrong in 4 checks, first at 1110 ps, last at 4440 ps
  FAIL no word with out_last after 0 of 48 tokens
  FAIL 0 tokens taken, 48 offered
  FOUR STATE FAIL 4 checks

Results
-------

==============================  ============================  ========  ===================================
target                          input                         time      result
==============================  ============================  ========  ===================================
``scan-check``                  ``5_3_place.odb``             1 m 34 s  pass, 16 chains, 96 bits each
``scan-check-bad``              chain 7 cut                   1 m 43 s  fails on chain 7 only, as required
``four-state``                  ``1_synth.v``                 1 m 03 s  fails: ``out_last``, ``out_keep``,
                                                                        one ``out_data`` word
``four-state-bad``              ``tok_ready`` driven X        1 m 30 s  fails on ``tok_ready``, as required
``four-state`` after fixes      ``1_synth.v`` of ``561c143``  0 m 54 s  pass, 7 words equal to the RTL's
``four-state-bad`` after fixes  ``tok_ready`` driven X        1 m 18 s  fails on ``tok_ready``, as required
==============================  ============================  ========  ===================================

Sign-off groups on commit ``561c143``, run with ``signoff run signoff/herse_henc.toml
--only GROUP``:

===============  ======  ==============================================================
group            result  figures
===============  ======  ==============================================================
design, bench    pass    14 of 14 bench items, ``bench_group_cycles`` 2,898, cycles 38,323
mutants          pass    26 of 30 caught over all modules, 18 of 20 in control logic
coverage         pass    99.4% of lines, 98.7% of branches
===============  ======  ==============================================================

The six survivors are those of "Mutant survivors of the RTL testbench", under new numbers
(10, 12, 19 and 20 over all modules, 98 and 100 in control logic). Survivor 20 is the sum
stage's clock gate held open, which now opens on the new partial-sum stage's valid; its
argument there still holds, as the sum registers are read only under ``sum_valid``.

Not checked
-----------

- The shift is a zero-delay simulation, so shift timing (hold between flops, the clock tree) is
  left to sign-off's shift mode. The placed database has no clock tree yet. The script takes
  any later database as its argument.
- Capture mode, the reset bypass in ``scan_mode`` with a reset asserted, and fault coverage are
  not simulated. The four reset synchronizer flops are not on a chain.
- The four-state run is on the synthesized netlist, not the RTL, and on one short stream with
  the default settings. Both resets start together, and no reset is applied in mid-traffic.
  A clean run shows no unknown output on this stream only. Other registers that are written
  before they are read but never reset (``longer``, ``level_start``, ``node_weight`` in the
  builder) stay X until first written, and another synthesis could merge their logic in the
  same way.
- The placed database was not rebuilt after the fixes, so the scan shift was not repeated.
- No ring update is made. ``ring_out`` is checked through one capture and a full read.

Four-state run on the frozen RTL
--------------------------------

``make four-state`` on the synthesized netlist of commit ``c638059`` fails::

    FAIL out_valid: unknown or wrong in 2386 checks, first at 697080 ps, last at 3344430 ps
    FAIL out_last: unknown or wrong in 2386 checks, first at 697080 ps, last at 3344430 ps
    FAIL out_keep: unknown or wrong in 2386 checks, first at 697080 ps, last at 3344430 ps
    FAIL no word with out_last after 48 of 48 tokens
    FOUR STATE FAIL 4 checks

A dump of every net of the flat netlist over the first 700 ns, searched for the first flop with
a reset that turns from known to X, points at 153.7 ns: HIST's ``forward_data_q`` takes X from
``u_hist.u_bank1.read_data``. H1's write port clears words 0 to 71 from 15.0 to 94.9 ns, but its
read enable never rises in the run (the stream's one window counts in H0), so the macro model's
output register keeps its power-up X. The synthesized update logic combines both banks' read
data in a gate (an OA211 whose other input is 0) rather than a mux that the bank select masks,
so H1's X reaches the forwarded word even while H0 is selected, and from there the pricing,
split, header and packer state. The netlist of the previous RTL passed the same run; we did not
trace what changed in the synthesized structure. The RTL selects H0's word here,
so in two-state logic the forwarded word should not depend on H1's output register; we did
not prove that the netlist keeps this, and leave it to gate-level simulation from random
starts (sign-off's ``gatesim``). The miss stands: the RTL is frozen for this session's routed database, and the fix
(HIST reads one word of each bank at the end of its clear, so that both output registers
hold known data, or gates each bank's read data with its select) needs a change of its own.
