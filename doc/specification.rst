Herse-HENC specification
========================

Herse-HENC is the block-splitting Deflate Huffman encoder of the storage compression
accelerator. It takes one LZ77 token per cycle from its match-search engine, cuts the token
stream into groups of 2,048 tokens, chooses block boundaries at 256-token window edges inside
each group, builds a dynamic Huffman code for every block and sends a raw Deflate bitstream
(RFC 1951, DEFLATE Compressed Data Format Specification version 1.3) on a 64-bit stream.
The level is ``herse_henc``, flat, closed in ASAP7 at 900 MHz (1.11 ns) with nine SRAM macros.

RTL freeze. The RTL is frozen from commit ``c638059`` on. The outline is fixed from its
synthesized area (8,964.8 um2 of cells and 15,730.7 um2 of macros at 52% utilization): core
202.34 x 234.63 um (height over width 1.160), die 206.66 x 238.95 um = 49,381.4 um2. From
here on an RTL change needs a reason from a report, a review finding or a failing test, named
in its commit.

This note is the plan of the design. The ports, the register ring and every place where two
requests meet on one resource are specified in the interface note. The reference model
(``model/``) follows this note bit for bit.

Stream format
-------------

Tokens
~~~~~~

A token is 36 bits.

========  ==========================================================
bits      field
========  ==========================================================
[8:0]     literal (0 to 255) or length symbol (257 to 285)
[13:9]    length extra bits, value
[18:14]   distance code (0 to 29)
[31:19]   distance extra bits, value
[32]      ``last``, the final token of a stream
[35:33]   reserved, zero
========  ==========================================================

The extra-bit counts follow RFC 1951, section 3.2.5. Length symbols 257 to 264 and 285 have
no extra bits, and symbol 265 + 4k to 268 + 4k has k + 1 (k = 0 to 4). Distance codes 0 to 3
have none, and code c of 4 and above has c / 2 - 1 (integer division). Symbol 284 with the
extra value 31 means length 258, which RFC 1951 sends as symbol 285. No rule below rejects it,
so it is accepted and sent as given (zlib decodes it as length 258).

For a literal (symbol 0 to 255) bits [31:9] are ignored everywhere, because a match engine
may leave stale length and distance fields there. They are not checked, the literal's
extra-bit counts are zero, it adds nothing to the distance counts or the match count, and
PACK sends its code alone. Every reader of these fields gates them with the match flag
(symbol bit 8) and never looks at the raw value.

A token is malformed when any of these holds:

- the symbol is 256 or above 285;
- it is a match and the length extra value needs more bits than its symbol allows;
- it is a match and the distance code is above 29;
- it is a match and the distance extra value needs more bits than its code allows;
- a reserved bit is set.

A malformed token is accepted on the port, counted as dropped, sets the sticky malformed
flag, and is not written to the token store or counted in any histogram. If it carries
``last`` it still ends the stream.

Groups, windows and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream starts with the first token after reset or after a token with ``last``. Its
well-formed tokens are cut into groups of 2,048 and each group into eight windows of 256.
A window closes on its 256th well-formed token or on ``last``. A group closes with its eighth
window or on ``last``. The last group of a stream may therefore be short, and only its last
window may be partial. A token that closes the eighth window and carries ``last`` ends the
stream with that group, and no empty group follows it. A window that would hold no tokens
(``last`` on a malformed token) does not exist: it only closes its group. If the group then
holds no window at all, the group is empty and is sent as one final block that holds only
end-of-block.

Every block is dynamic (BTYPE 10), never crosses a group, and ends with end-of-block
(symbol 256). BFINAL is set on the last block of the last group of a stream and nowhere
else. Blocks follow each other with no byte alignment. The stream is padded with zero bits
to a byte boundary after the final block.

Cost estimate
-------------

Counts
~~~~~~

For a run of windows (i..j) of one group, let c(s) be the count of literal/length symbol s
in the run, d(x) the count of distance code x, N the number of tokens and D the number of
matches. The end-of-block symbol is counted once: c(256) = 1. Let N' = N + 1.

Trial length
~~~~~~~~~~~~

The trial length uses a fixed-point base-2 logarithm in eighths. For an integer x from 1
to 65,535, let p be the position of its leading one (0 to 15) and m the three bits below the
leading one, padded with zeros when p < 3. Then

    lg8(x) = 8 p + F[m],  F = (0, 1, 3, 4, 5, 6, 6, 7)

(F[m] is 8 log2(1 + m/8) rounded to the nearest integer). For a count c > 0 out of a total
n >= c,

    L(n, c) = max(1, (lg8(n) - lg8(c) + 7) >> 3)

The run cost in bits is

    cost(i..j) = sum over s with c(s) > 0 of c(s) L(N', c(s))
               + sum over x with d(x) > 0 of d(x) L(D, d(x))
               + hdr_base + hdr_per_symbol * z

where z is the number of literal/length symbols with c(s) > 0 (end-of-block included) plus the
number of distance codes with d(x) > 0, and ``hdr_base`` and ``hdr_per_symbol`` are the group's
settings. L never exceeds 11 because N' is at most 2,049. The cost is below 2^18.

The symbols that code construction adds to a code (its step 1) are not part of the estimate,
and a run without matches (D = 0) has no distance terms.

Split search
------------

For a group of K windows (1 to 8), with best(-1) = 0,

    best(j) = min over i = 0..j of best(i - 1) + cost(i..j)

The minimum is taken in order of increasing i and replaced only by a strictly smaller value,
so a tie keeps the longer block. The blocks are found backwards from j = K - 1: the last
block is (i..K-1) for the i chosen at K - 1, the one before ends at i - 1, and so on. With
split disabled in the group's settings, the group is one block (0..K-1) and no cost is
needed.

Code construction
-----------------

The same procedure builds the literal/length code (286 symbols, limit 15), the distance code
(30 symbols, limit 15) and the code-length code (19 symbols, limit 7).

1. Used symbols are those with a nonzero count. While fewer than two are used, symbol 0 and
   then symbol 1 are added with weight 1 if unused. So every code has at least two symbols.
2. The used symbols are sorted by (weight, symbol), ascending.
3. The Huffman tree is built by the two-queue method. The leaf queue holds the sorted
   symbols, the node queue the internal nodes in the order made. Each pick takes the front of
   the leaf queue if its weight is at most the weight of the front of the node queue (a tie
   picks the leaf), else the front of the node queue. An empty queue is never picked. Two
   picks make one internal node whose weight is their sum, appended to the node queue. This
   repeats until one node is left, the root.
4. bl(d) is the number of leaves at depth d (the root is at depth 0).
5. Length limit. If any leaf is deeper than the limit M, all such leaves are counted at depth
   M. Then E = sum over d of bl(d) 2^(M-d) - 2^M, and the following step is done E times:
   find the largest b < M with bl(b) > 0, then bl(b) -= 1, bl(b+1) += 2, bl(M) -= 1. Each
   step lowers E by exactly one, so the result is a complete code.
6. Lengths are dealt in sorted order from the heaviest end: the last bl(1) symbols of the
   sorted list get length 1, the bl(2) before them length 2, and so on.
7. Codes are canonical as in RFC 1951, section 3.2.2.

Among equal weights the larger symbol number sorts nearer the heaviest end, so it never gets
the longer length. For the code-length code, the symbols 0 and 1 of step 1 are the code-length
symbols 0 and 1.

A literal/length or distance code never exceeds 15 bits: a Huffman code longer than 15 bits
needs a total weight of at least 2,584 (the Fibonacci bound), and a block weighs at most
2,049 (2,048 tokens and end-of-block). Step 5 therefore never acts for those codes and
the builders have no 15-bit limiter. The 7-bit limit of the code-length code can act.

Block header
------------

HLIT is the number of literal/length codes minus 257, up to the highest symbol with a
nonzero length. HDIST is the number of distance codes minus 1, up to the highest code with
a nonzero length. HDIST is at least 1, because every distance code has two used symbols.
The HLIT + 257 literal/length lengths and the HDIST + 1 distance lengths form one sequence,
which is run-length coded from its start:

- at a zero with a run of r zeros: r >= 11 gives symbol 18 for min(r, 138) zeros; r from 3
  to 10 gives symbol 17 for r zeros; else one symbol 0;
- at a nonzero length v with a run of r: one symbol v, then for the r - 1 repeats, symbol 16
  for min(rest, 6) repeats while at least 3 are left; the leftover (0 to 2) is coded from
  the next position by the same rule.

Runs may cross from the literal/length lengths into the distance lengths. The code-length
code is built from the counts of the 19 symbols with limit 7. HCLEN + 4 is the number of
code-length lengths sent in the order 16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
14, 1, 15, up to the last nonzero one and at least four.

The header bits, in order: BFINAL, BTYPE (2 bits, value 2), HLIT (5), HDIST (5), HCLEN (4),
HCLEN + 4 lengths of 3 bits, then each run-length symbol's code followed by its extra bits
(2 bits for 16, 3 for 17, 7 for 18). Numbers are sent least significant bit first and
Huffman codes most significant bit first (RFC 1951, section 3.1.1).

Packing
-------

Each token is sent as its literal/length code, its length extra bits, then its distance code
and distance extra bits; a literal sends only its code. A block ends with the end-of-block
code. Output words carry the stream least significant bit first: stream bit k of a word is
``out_data[k]``, so byte i is ``out_data[8i+7:8i]``. The last word of a stream has
``out_last`` set, and ``out_keep`` marks its valid bytes from byte 0 upward; every other word
has ``out_keep`` all ones. The bytes of a last word above its valid bytes are zero. A stream
that fills its last word ends with ``out_keep`` all ones and ``out_last`` set.

Settings and status
-------------------

========================  ======  =======  ==============================================
setting                   bits    reset    use
========================  ======  =======  ==============================================
enable                    1       1        accept tokens
split enable              1       1        search block boundaries; else one block a group
``hdr_base``              16      70       header estimate, bits per block
``hdr_per_symbol``        8       5        header estimate, bits per used symbol
========================  ======  =======  ==============================================

A group takes a copy of the settings when its first well-formed token is accepted and keeps
it through pricing, split and header. New settings are applied at a group boundary, or at
once when no group is open. A group is open from the handshake of its first well-formed
token to the handshake of the token that closes it (the one with ``last``, or the group's
2,048th well-formed token), whether or not its tokens still wait inside. Malformed tokens
open no group. With enable = 0 the open group still finishes and ``tok_ready`` then stays
low until settings with enable = 1 arrive. After a core reset the core runs on the reset
values until the ring's current settings arrive, and a group opened before that keeps the
reset values (interface note, Resets).

Status: accepted tokens (32 bits, every handshake), dropped tokens (16), groups closed (24),
blocks sent (24), output bytes (32), sticky malformed flag, sticky core-reset flag, core in
reset, settings transfer pending, idle. Counters wrap. The sticky malformed flag clears on
core reset, the sticky core-reset flag on ring reset.

Units
-----

The units, their memories and their place in the data flow:

=========  ==========================================================  ==============
unit       job                                                         memories
=========  ==========================================================  ==============
ING        input flops, skid buffer, token check, extra-bit counts,    T0, T1
           token store write, window and group counters, settings
HIST       per-window literal/length counts, distance counts in flops  H0, H1
PFX        prefix update at each window close, prefix store,           P0, P1
           port arbitration, run subtraction
COST       ``LANES`` lanes and one accumulator per run                 none
SPLIT      best-cost search and block list                             none
CB         block counts, weight tally, Huffman merge, lengths and      W, K (write)
           canonical codes of both alphabets
HDR        run-length coding, code-length code, header words           K (write)
PACK       header and token emission, bit accumulator, output          T, K (read)
RING       serial settings and status, crossings                       none
=========  ==========================================================  ==============

Memory word layouts
~~~~~~~~~~~~~~~~~~~

- T0/T1 (2048 x 39), one group each, addressed by token index: [31:0] token bits [31:0],
  [34:32] length extra count, [38:35] distance extra count. Both counts are zero for a
  literal, whose bits [31:9] are stored as received and never read.
- H0/H1 (128 x 64): four 16-bit counts a word, word = symbol / 4, field = symbol mod 4 (words
  0 to 71 used). A read returns the old word when the same word is written in that cycle.
- P0/P1 (256 x 256), identical copies, address {slot[2:0], word[4:0]}. Slot w holds the counts
  of windows 0 to w of the group. Words 0 to 17 hold literal/length symbols 16k to 16k+15,
  word 18 distance codes 0 to 15, word 19 distance codes 16 to 29 in fields 0 to 13, the token
  count N in field 14 and the match count D in field 15. Field f is bits [16f+15:16f].
- W (256 x 128), private to CB. Words 32s to 32s + 19 hold block slot s (s = 0 to 2), the low
  bytes of its 20 count words, and words 32s + 20 and 32s + 21 the side lists of its
  literal/length and distance counts of 256 and more. Words 96 to 127 hold the tally's counts
  of weights 63 to 255, eight a word, words 128 to 163 the tree nodes, eight a word, and words
  164 to 236 and 240 to 247 the literal/length and distance merge logs, four entries a word.
- K0/K1 (256 x 64): words 0 to 142 hold the literal/length codes, symbol 2w in bits [31:0]
  and 2w+1 in bits [63:32]; an entry holds the bit-reversed code in [14:0] and the length in
  [19:16], other bits zero, length 0 for an unused symbol. Words 143 to 255 hold the header:
  each word carries [47:0] header bits (first bit in bit 0) and [53:48] their count (1 to 48).
- Distance codes: two banks of 30 entries in PACK flops, one per K bank; an entry is
  {length[3:0], bit-reversed code[14:0]}.

Unit interfaces
~~~~~~~~~~~~~~~

Every stream below is valid/ready where a ready is named, with a transfer on a rising edge
with both high, and data held while valid is high and ready low. A stream without a ready is
taken every cycle it is valid.

- ING to HIST: ``ht_valid`` with the token's symbol, distance code and match flag, at most one
  a cycle, no back-pressure. HIST uses the distance code only when the match flag is set.
  ``hc_valid`` with a window record closes the current window after a token in the same
  cycle. The record carries the window index, group end, stream end, empty (no tokens; it
  only closes the group), the window's token count, the token bank, and the group's
  settings. ``hist_next_free`` tells ING that the bank the next window will count in is
  drained and clear; ING sends no token of a new window while it is low. HIST accepts a
  close at any time and keeps up to three pending.
- HIST to PFX: drained words ``dr_*`` in the order 19, 18, 0, 1, ..., 17, each a full prefix-
  format word of the window's counts, with the record; ``dr_last`` marks word 17. An empty
  record is one beat with ``dr_last`` set and no data.
- PFX to COST: for window j, each drained word k gives the run words of runs (0..j) to (j..j),
  slot j word k minus slot i-1 word k, in ``rw_*`` with the run start i; ``rw_last`` marks
  the last run word of the window, under ``rw_ready`` (low only when fewer than 16 lanes need
  more than one cycle a word). An empty record is passed as one beat with ``rw_last``.
- COST to SPLIT: one ``cs_valid`` per run with its start, end and cost, then
  ``cs_window_done`` with the record.
- SPLIT to PFX: ``sp_hold_valid`` once per group after its block list is known, with
  ``sp_block_ends`` (bit w set where a block ends at window w; zero for an empty group). PFX
  takes no window record of the next group before it. A slot is held while a block of the
  previous group whose counts have not been read ends at that slot or starts right after it;
  PFX writes a slot of the next group only when it is not held.
- SPLIT to CB: block descriptors ``blk`` in stream order.
- CB to PFX: a count request ``cq_*`` (start and end window) for every non-empty block, in
  block order; PFX answers with 20 words ``cr_*`` in the order 0 to 19 (run start..end),
  ``cr_last`` on word 19, with no back-pressure. CB reads the first two blocks of a group
  straight after SPLIT gives them.
- CB to K: ``kc_claim`` marks a bank busy; it stays busy until PACK releases it after the
  block's last table read. CB writes words 0 to 142 of a claimed bank, and the distance bank of
  the same number, before it sends the last beat of the block's lengths.
- CB to HDR: the block's code lengths ``ln_*`` in symbol order, two a beat (low nibble the
  even symbol), literal/length 0 to 285 in 143 beats, then distance 0 to 29 in 15 beats;
  ``ln_info`` (bank, HLIT, HDIST, token range, token bank, BFINAL, group last) is valid with
  ``ln_first``.
- HDR to K and PACK: HDR writes the header words from word 143 up, then hands ``pb_info`` to
  PACK.
- PACK: releases the K bank after a block and the token bank after the last block of a group
  (``tbank_release``). ING opens a group only in a released token bank.

Code builder
~~~~~~~~~~~~

CB builds both codes of a block in W without sorting the counts. Each block passes through
the stages below, first for the literal/length alphabet and then for the distance alphabet,
which uses the same stages and has no builder of its own.

===========  ==============================================================  ==============
stage        work                                                            cycles
===========  ==============================================================  ==============
count read   the block's 20 count words from PFX into its slot in W, the     28
             low byte of each count; a count of 256 or more also goes to
             the side list of its alphabet (at most eight, since a block
             weighs at most 2,049)
tally        eight counts a cycle: weights 1 to 62 counted in flops, 63 to   about 42
             255 in W (at most 32 symbols), 256 and more in a sorted list
             of eight; then the leaves stream out in (weight, symbol)
             order, two a cycle
merge        the two-queue method of Code construction, one merge a cycle,   n + 8 to 26
             with the node queue and a merge log in W
walk         one log read per depth gives the leaf count of the depth and    20 to 24
             the lightest leaf with that length or less
emit         two symbols a cycle in symbol order: length, canonical code,    177
             K word, length beat, distance entry
===========  ==============================================================  ==============

The count read is counted from the request to the start of the tally. The emit compares a
symbol's (weight, symbol) key with the lightest leaf of each depth, which deals the lengths of
step 6 in symbol order without a sorted list. It sends the 143 literal/length beats, then
switches to the distance alphabet in one cycle, and the 15 distance beats follow at two cycles
each (one distance entry a cycle), 177 cycles whatever n is. The tree stage walks the distance
log while the literal/length beats go out, into a distance bank of the emit that holds the
thresholds and code bases of one distance alphabet, and the switch copies that bank into the
emit's results. The emit fills its pipeline while it waits for its K bank, so the first beat
leaves 4 cycles after PACK releases the bank.

From the count request to the first length beat a block takes 112 + n cycles (the front end),
and the first of two blocks 124 + n, because the second block's count read takes the W port
during the first block's merge. On the workload the front end took 110 + n to 127 + n cycles.
We did not rerun the unit bench of CB, whose figures the earlier RTL quoted here.

CB holds up to three blocks, one slot of W each. The next block's count read, tally and merge
run under the emit of the one before. The W port serves the count read first (PFX sends its
words without back-pressure), then the emit, then the merge and walk, then the tally. The emit
reads one W word in eight beats, and a beat it loses delays the length stream and the header.
Every other client waits for its grant without loss of data, so the order changes cycle
counts only. A count read is held off while a tally pass runs. After reset CB writes zeros to
the 32 histogram words of W before it takes a block, because the macro powers up with unknown
data, and every tally clears the words it used.

Header encoder
~~~~~~~~~~~~~~

HDR takes a block's lengths two a beat and makes its first run-length pass on them as they
arrive, counting the 19 code-length symbols. The lengths are kept in two clock-gated shift
registers. After the last beat the small builder (``henc_small_builder``, 19 symbols, limit 7,
9-bit weights, ranking four symbols a cycle, at most 57 cycles) builds the code-length code.
The second pass reads the
lengths back four a cycle, in 72 + ceil((HDIST + 1) / 4) cycles (at most 80), and packs the
header bits into 48-bit words, which are written to K from word 143. HDR holds one block, so it
takes the next block's first beat only after PACK has accepted the hand-off.

=================================  ===========
HDR step, cycles                   workload
=================================  ===========
code-length code (small builder)   36 to 41
last length beat to hand-off       127 to 131
=================================  ===========

The builder ranked one symbol a cycle before, 15 cycles more. We did not rerun the unit bench
of HDR.

Packer
~~~~~~

PACK is a six-stage pipeline that issues one item a cycle: a header word, a token, the
end-of-block code or the final flush. It takes a block from HDR after the previous block's
end-of-block and leaves one idle cycle between blocks, so a block of H header words and t
tokens occupies it for H + t + 2 cycles. The token bank is released H + t + 1 cycles after the
hand-off of the group's last block.

Clocking, resets and scan
-------------------------

There are two clocks, ``clk`` (1.11 ns) and ``ring_clk`` (10 ns), asynchronous to each other.
Each reset asserts asynchronously and is released through a two-flop synchronizer of its
domain. All other flops reset synchronously from the synchronizer output. In ``scan_mode`` the
synchronizer is bypassed by the reset pin. ``tok_ready`` and ``out_valid`` are gated by the
synchronized reset, so they fall as soon as the reset pin asserts.

After every core reset, power-up included, HIST clears its counts before it counts a token,
because H0 and H1 hold random data at power-up and old counts after a reset. A walk of 80
cycles shifts zeros through both distance banks (cycles 1 to 8, which also clear the match
counts) and then writes zeros to words 0 to 71 of H0 and H1 together (cycles 9 to 80).
``hist_next_free`` stays low during the walk. ING holds ``tok_ready`` low from the reset
until it has seen ``hist_next_free`` high, so ``tok_ready`` first rises for edge 83 after the
synchronizer releases, and no token waits in the skid buffer through the clear.

Clock gates sit at unit level behind ``henc_clock_gate``, opened by ``scan_en``. Synthesis
maps flops to non-scan cells; the flow swaps them for scan flops and stitches 16 chains by
placement (15 on ``clk``, chain 15 on ``ring_clk``).

Cycle model
-----------

The goal is a group every 2,500 cycles at 16 lanes when a group splits into at most two
blocks. Token buffer T(g mod 2) holds group g until PACK has sent it, so the last token of
group g + 2 comes at least 2,047 cycles after group g's bank is released. With O the cycles
from a group's last token to the release of its bank, less 2,048, each bank takes a group
every 4,096 + O cycles and the mean period between group starts is

    P = 2,048 + ceil(O / 2)

Single periods do not settle at P. The bench dates a group by its first accepted token, which
ING takes right after the previous group's last token, and ING then waits for the group's
bank if it is not yet free. With equal O for every group a period of 2,048 cycles is followed
by one of 2,047 + O, and the two alternate. The workload run's ``FIGURE group_cycles`` is
therefore a mean of two consecutive periods, which equals P for equal O (Testbench below).

The step counts below are the RTL's, from a traced run of the workload case.
``model/cycles.py`` computes every model figure in this section, and with ``--workload`` it
runs the workload's groups back to back and prints the figure as the bench takes it.

Schedule
~~~~~~~~

Cycles after the group's last token at 16 lanes, for one block with n used literal/length
symbols (end-of-block included) and H header words, beside the plan's estimate:

==================================================================  ============  ==========
step                                                                RTL           plan
==================================================================  ============  ==========
drain window 7, price runs (0..7) to (7..7), split, count request   181           175
CB front end: count read, tally, merge, walk                        112 + n       20 + 1.5n
CB emit: 158 length beats, the distance walk under them             177           0.5n
HDR: last length beat to hand-off                                   130           140
PACK: header words and end-of-block                                 H + 1         120
O                                                                   601 + n + H   455 + 2n
==================================================================  ============  ==========

Pricing. A run is 20 prefix words of 16 fields, 320 fields. Window j's close prices j + 1
runs at ceil(320 / LANES) cycles each, and the drain of the window (72 histogram words, about
76 cycles) bounds it from below. Window j's pricing starts when the window closes or when
window j - 1's pricing ends, whichever is later. At 16 lanes window 7's pricing ends
8 x 20 = 160 cycles after the last token, and the first count request follows 21 cycles
later. With fewer lanes window 6 can overrun its window, and window 7 inherits the backlog
(24 cycles at 8 lanes).

CB and HDR. The front end and emit are those of the code builder above. The emit has the W
port ahead of the next block's front end and took 177 cycles for every block of the workload.
From the last token to the first length beat the workload's first blocks took 293 + n cycles
(305 + n ahead of a second block) within 10 cycles, except the two one-block groups of 286
symbols, which took 15 and 22 cycles more. HDR took 112 to 137 cycles wherever its hand-off
did not wait for PACK (112 for a header of five words), and the model takes 130.

Header words. H = ceil((480 + 2n) / 48) is a fit to moderate blocks. On the workload it gives
the header words of eight of the nine blocks of 130 to 201 symbols, and one word too few for
the block of 150 symbols. It does not hold for the largest blocks, whose header size depends
on the spread of their code lengths more than on n:

=================================================  ======  ========  =======
block                                              n       H, RTL    formula
=================================================  ======  ========  =======
one block of a group, all 30 distance codes        286     19        22
either half of a group split (0..3)(4..7)          286     16        22
second block after a one-window first block        286     20        22
one window, every literal once, no distance        257     5         21
=================================================  ======  ========  =======

The model's workload figures use each block's own header words. The tables below use the
formula, so their rows at n = 286 are pessimistic by up to 6 words a block. The plan charged
60 cycles to each of two headers instead.

=====  ====  =====  ======  ==============  ========
n      H     O      P       largest period  P, plan
=====  ====  =====  ======  ==============  ========
120    15    736    2,416   2,783           2,396
220    20    841    2,469   2,888           2,496
286    22    909    2,503   2,956           2,562
=====  ====  =====  ======  ==============  ========

At n = 286 the period is 2,503 cycles. A one-block group meets P <= 2,500 up to n = 281,
against n = 224 in the plan.

Two blocks
~~~~~~~~~~

CB runs block 2's count read, tally and merge under block 1's emit. HDR holds one block, so
block 2's length stream starts only when HDR hands block 1 to PACK, and block 2's header is
ready 308 cycles later (one cycle, 177 of emit and 130 of HDR). PACK is done with block 1
H1 + t1 + 2 cycles after that hand-off, so it waits

    stall = max(0, 306 - H1 - t1)

before block 2, and for a group of two blocks

    O = 615 + n1 + H1 + H2 + stall

Here 615 includes the 12 cycles that block 2's count read takes from block 1's front end.
The stall is about 34 cycles for a one-window first block (t1 = 256, H1 = 16) and zero from
two windows on. Block 2's own front end ends 96 + n2 cycles after block 1's, which adds to the
stall for n2 above about 212. Block 2's first beat also waits for its K bank, which PACK
releases 4 cycles earlier at the end of the previous group when block 1 waited for PACK.

A one-window first block holds at most 257 used symbols (256 literals and end-of-block).

=====  =====  =====  =====  ======  ======
t1     n1     n2     stall  O       P
=====  =====  =====  =====  ======  ======
256    120    220    43     813     2,455
256    150    200    33     834     2,465
256    220    220    38     913     2,505
256    257    286    103    1,018   2,557
1,024  286    286    0      945     2,521
=====  =====  =====  =====  ======  ======

The worst group of two blocks in the model is 257 + 286 with a one-window first block. Its
stall absorbs H1, so O does not depend on the first header. With a first block of two to six
windows, 286 + 286 gives O = 945 and no stall.

Workload
~~~~~~~~

The workload case sends 12 groups back to back (Throughput as built below gives its groups
and settings). The measured periods are the group starts that the bench prints with
``+verbose``. The measured O is read from a traced copy of the bench, which prints the cycle of
each group's last token and of each token bank release, with the same group starts and
figure. The model columns are those of ``model/cycles.py --workload``. The period of a group
runs from its first token to the next group's first token.

=====  ==============  ==========  =========  ======  =========  ======
group  blocks          n           O          O       period     period
                                   measured   model   measured   model
=====  ==============  ==========  =========  ======  =========  ======
0      (0..7)          169         795        788     2,048
1      (0..0)(1..7)    130, 194    871        863     2,048      2,048
2      (0..7)          286         919        906     2,842      2,835
3      (0..3)(4..7)    286, 286    934        933     2,124      2,123
4      (0..0)(1..7)    257, 286    1,010      1,016   2,890      2,878
5      (0..3)(4..7)    175, 201    960        955     2,139      2,150
6      (0..7)          286         926        906     2,966      2,961
7      (0..3)(4..7)    286, 286    936        933     2,089      2,089
8      (0..0)(1..7)    257, 286    1,006      1,016   2,932      2,912
9      (0..7)          186         975        968     2,099      2,116
10     (0..5)(6..7)    196, 150    853        848     3,002      2,995
11     (0..7)          173         853        848                2,068
=====  ==============  ==========  =========  ======  =========  ======

The model comes within 20 cycles of every group's O. It is low by 13 and 20 cycles for the
one-block groups of 286 symbols, whose front end is longer than 112 + n, and high by 6 and
10 cycles for the groups of 257 + 286. The O of groups 1, 5, 9 and 11 includes a wait for
PACK to finish the previous group, which the model gives as 49, 128, 163 and 56 cycles. The
groups' O lie between 795 and 1,010, with a mean of 920, so the mean period is about 2,508
cycles. The largest mean of two consecutive periods, which the bench reports, is 2,553 (from
group 5's start to group 7's, set by group 4's O), and the model gives 2,556. The largest
single period, 3,002, is group 10's, and the model gives 2,995. Groups 9 and 10 both waited
for their token banks, so that period is the interval between the bank releases of groups 7
and 8.

Throughput as built
~~~~~~~~~~~~~~~~~~~

This RTL misses the 2,500-cycle goal for the largest groups of one or two blocks. After a
group's last token the code builder's front end takes 112 + n cycles, its emit 177 and HDR
130 before PACK has the block, so O = 601 + n + H for one block and
O = 615 + n1 + H1 + H2 + stall for two (Schedule, Two blocks). No RTL change is made for it in
this release, and the miss is listed as pending.

The workload case holds the worst groups that the model gives: one block of 286 used symbols
with all 30 distance codes, two blocks of 286 each, and a one-window first block of 257
symbols (every literal once) ahead of a block of 286. It runs with ``hdr_per_symbol`` = 2,
because at the default of 5 the split search never divides a group into two blocks of 286
symbols. The bench reports ``FIGURE group_cycles 2553`` and ``INFO group_period_max 3002``,
and the model gives 2,556. Each group's O below is read from the bench's group starts, and
its mean of two periods is ceil((4,095 + O) / 2):

=========  ==============  ==========  ============  ======  ===============
groups     blocks          n           O measured    O       mean of two
                                                     model   periods
=========  ==============  ==========  ============  ======  ===============
1          (0..0)(1..7)    130, 194    871           863     2,483
2, 6       (0..7)          286         919, 926      906     2,507, 2,511
3, 7       (0..3)(4..7)    286, 286    934, 936      933     2,515, 2,516
4, 8       (0..0)(1..7)    257, 286    1,010, 1,006  1,016   2,553, 2,551
5          (0..3)(4..7)    175, 201    960           955     2,528
=========  ==============  ==========  ============  ======  ===============

The figure is set by group 4. Block 2's front end ends 96 + 286 cycles after block 1's, so in
the model its header is ready 119 cycles after PACK has sent the 256 tokens of block 1, and
PACK stalls that long between the blocks. Group 5's O includes its wait for PACK to finish group 4. The
model comes within 20 cycles of every measured O and is low by 13 to 20 cycles for the
one-block groups of 286 symbols.

Lanes
~~~~~

==========  ===========  =============  ==========  ==========  ==========
``LANES``   cycles/run   count request  P, n = 220  largest n   P, plan
==========  ===========  =============  ==========  ==========  ==========
8           40           365            2,561       104         2,588
10          32           277            2,517       189         2,544
12          27           237            2,497       227         2,524
14          23           205            2,481       258         2,508
15          22           197            2,477       265         2,504
16          20           181            2,469       281         2,496
==========  ===========  =============  ==========  ==========  ==========

Here the largest n is the largest one-block n whose P meets 2,500. In the plan 16 was the only
lane count whose P met 2,500 at n = 220, so the size rule (the count nearest 50,000 placed
cells among those that meet it) had one candidate, and ``LANES`` is 16 although the design is
well above 50,000 cells (Cells below). With the present counts 12 to 16 lanes meet 2,500 for a
one-block group of 220 symbols, but only 16 was measured on the workload, and the outline was
fixed at RTL freeze with 16 lanes, so ``LANES`` stays 16.

Code table port
~~~~~~~~~~~~~~~

A K bank has one port and one owner at a time. CB claims the bank and writes words 0 to 142
in step with the length beats (word w holds the two symbols of beat w). HDR writes the
header words from word 143 after the last beat and then hands the block to PACK, which reads
the header words and then one code word per token until it releases the bank. Blocks
alternate between K0 and K1, so the table write of block b + 1 runs while PACK reads block b
from the other bank, and no access ever waits for another on one bank. The emit may compute
a block's first codes before its claim, but its first beat, which writes word 0, waits for the
claim.

Sizes and margins
-----------------

Cells
~~~~~

The first synthesis of the full design (the flow's synthesis step, flat, SS libraries, 16
lanes) gives 65,952 standard cells, of which 11,840 are flops and 4,933 buffers, beside the
nine macros. After scan replacement, placement and repair the design holds 70,145 standard
cells (9,980 um2) before the clock tree. The plan estimated 50,000 placed cells. The figures
below replace that estimate, and no logic was added or cut to reach it.

We also synthesized each unit alone with the same script. Each unit run keeps its own port
buffers and constants, so the units add up to about 3,200 cells more than the flat run.

====================================================  ==========  ===========
unit                                                  plan        synthesized
====================================================  ==========  ===========
ING 1,214, token store 148, HIST 5,420, PFX 5,435     8,000       12,217
COST (16 lanes and run accumulators)                  16,000      8,809
SPLIT                                                 1,500       1,666
CB                                                    10,000      24,482
HDR, with its small builder (6,313)                   3,000       14,112
PACK 6,110 and code tables 530                        7,000       6,640
RING, resets, clock gates (RING only)                 2,500       1,226
sum of the units                                      48,000      69,152
flat synthesis                                                    65,952
hold buffers, repair and ties                         2,000       4,193
clock tree                                                        not built
total placed                                          50,000      70,145
====================================================  ==========  ===========

CB and HDR are the two units far above the plan. CB keeps its weight counts, side lists and
per-depth results in flops beside W (3,619 flops), and HDR keeps a block's 316 lengths and the
small builder's tree in flops (2,608 flops).

The code builder change for throughput (eight-lane tally, distance walk under the emit,
four-symbol ranking), the four-state resets of the emit and the header builder's rank step
come after the freeze. With them synthesis gives 71,261 standard cells (9,660 um2, 12,471
flops), and the frozen outline starts at 53.5% utilization instead of 52%. Placement and
repair bring the design to 75,516 cells (10,761 um2) before the clock tree, 84,418 after it
and 85,150 (11,693 um2, taps included) after routing and the threshold patch; the buffer
patch adds 37 (85,187 cells, 11,696 um2), 57.8% of the core.

Area
~~~~

====================================  =======  ===============  ============
item                                  count    each (um)        total (um2)
====================================  =======  ===============  ============
standard cells, synthesized           65,952                    8,936
T0, T1 (2048 x 39)                    2        20.33 x 166.60   6,774
H0, H1 (128 x 64, 1R1W)               2        8.36 x 33.60     562
P0, P1 (256 x 256)                    2        33.25 x 84.00    5,586
W (256 x 128)                         1        16.72 x 84.00    1,404
K0, K1 (256 x 64)                     2        16.72 x 42.00    1,404
cells and macros                                                24,667
core at 52% utilization                                         47,437
====================================  =======  ===============  ============

The cell area is the sum of the cells' LEF sizes, 0.135 um2 a cell on average. The
floorplan step sets the core to 202.23 x 234.63 um (47,449 um2, height over width 1.16,
rounded to sites and rows) in a die of 206.55 x 238.95 um. Placed and repaired, the cells take
9,980 um2, 54.2% with the macros.

Across the width the west macro column (T1, a 7 um pin channel, T0) spans 2.2 to 49.8 um,
the prefix pair 64.8 to 171.3 um with its 40 um channel, and the K column 187.7 to 204.4 um
at the east edge. Along the height the token macros take 69.1 to 235.7 um and leave 67 um
below them for the token pins, ING, H0 and H1. P0 and P1 take the top 84 um, and W stands
below the prefix channel from the south edge up to 86.2 um. K1 sits in the north-east corner
and K0 in the south-east corner.

Port timing
~~~~~~~~~~~

The budgets use the scan flop at SS, mid-table: 36 ps setup and 80 ps clock to output
(SDFHx1, RVT; the SLVT cell gives 21 ps and 49 ps).

===================================  =======  ========  ===========  ============  ===========
path                                 period   external  uncertainty  flop          left (ps)
===================================  =======  ========  ===========  ============  ===========
``tok_data``, ``tok_valid`` to flop  1,110    720       33           36 setup      321
``tok_ready`` flop to pin            1,110    720       33           80 clock-Q    277
``out_ready`` to flop                1,110    500       33           36 setup      541
``out_*`` flop to pin                1,110    500       33           80 clock-Q    497
ring inputs and ``ring_out``         10,000   4,000     300          80 clock-Q    5,620
===================================  =======  ========  ===========  ============  ===========

The 321 ps of the token inputs cover the wire from the west pins and one buffer, so the input
flops sit at the pins and take no logic in front of them. The 277 ps of ``tok_ready`` cover
the clock insertion delay of its flop and the wire to the pin, so that flop sits at the pin
with nothing after it, and the clock tree must reach it in well under 250 ps at SS.

Histogram loop
~~~~~~~~~~~~~~

The gate delays are estimates at about 30 ps a level at SS (a NAND2xp5 at light load is 23
to 41 ps).

========================================  ======================  ============
stage                                     macro read path (ps)    loop (ps)
========================================  ======================  ============
H0/H1 clock to output, +10%, or flop      240                     80
forwarding select (word being written)    40                      40
field select, 4 to 1                      60                      60
16-bit increment                          180                     180
field insert into the write word          30                      30
write register setup                      36                      36
setup uncertainty                         33                      33
total of 1,110                            619                     459
========================================  ======================  ============

Widths
~~~~~~

==========================  ===================================================  ======
quantity                    bound                                                bits
==========================  ===================================================  ======
N' = N + 1                  2,049                                                12
lg8                         127 (x = 65,535)                                     7
trial length L              11                                                   4
lane product c x L          2,049 x 11 = 22,539                                  15
literal/length terms        2,049 x 11 = 22,539                                  15
distance terms              2,048 x 11 = 22,528                                  15
header estimate             65,535 + 255 x 316 = 146,115                         18
run cost                    22,539 + 22,528 + 146,115 = 191,182 < 2^18           18
best(j)                     8 x 191,182 = 1,529,456 < 2^21                       21
==========================  ===================================================  ======

Here 316 is every literal/length symbol and distance code used at once. Prefix fields are
16 bits and window counts at most 256.

Power grid
~~~~~~~~~~

The grid has follow-pins on M1 and M2 and straps on M8 (horizontal) and M9 (vertical), 1.6 um
wide. The M9 straps stand 7.68 um apart on each net, VDD and VSS alternating, and are the
block's supply pins (26 on each net). The M8 straps stand 10.24 um apart on each net. M8 and
M9 carry no signal, and no grid shape lies on a reserved M6 or M7 track.

Every follow-pin rail and every macro supply pin shape (M4) gets a via stack in each via column
over it. A via column is an M7 track halfway between two reserved tracks, and each M9 strap
holds three of them, 0.512 um apart. A stack moves on M5 to the nearest free M6 track, rises
to an M8 pad of 0.14 x 0.064 um under its M9 strap, and from there to M9. Pads keep 1.04 um
from every M8 strap, because an M8 edge of 1 um or more needs 1 um of spacing. A stack whose
track lies nearer to a strap reaches the nearest pad over an M7 piece of at most 2 um along its
column, and pads closer than 0.2 um are shared. No stack lands on an M8 strap, so the M8
straps only tie the M9 straps together. The V5 and V7 cuts of the stacks are flush with one
vertical edge of the M6 and M8 above them, which the kit's deck asks for and the kit's
default vias are not. Macro stacks keep 2 um from the macro's pin edge, to leave the signal
pins' access free. Of the 5,283 crossings of a macro pin shape with an M9 strap of its net,
5,085 get stacks, and the other 198 lie within those 2 um.

We aim the block's own static drop at 1.5% of 0.7 V (10.5 mV) on each rail, inside the
limit of 2%, and leave the rest to the chip grid above the M9 pins, since the drops of the
levels add. The load is the sign-off power of the routed block, 70.2 mW at TT, of which the
macros draw 27.0 mW by the requirements' figures, so the cells draw 61.7 mA. Resistances are
the kit extraction rules' (M1 70, M2 46, M4 20, M7 13 ohm/um at minimum width, one cut of V1
to V3 17.2 ohm, of V4 and V5 11.8, of V6 and V7 8.2 and of V8 6.3, M8 and M9 about
0.35 ohm a square).

================================  ======  ============================================  ========
part                              budget  sized by                                      estimate
                                  (mV)                                                  (mV)
================================  ======  ============================================  ========
rail between via columns          2.0     M9 pitch                                      0.2
rail end beside a macro           3.0     M9 pitch                                      1.0
rail stack, M2 to M9              1.5     three columns a strap                         0.5
macro pin shape and its stacks    4.0     two columns of each net over every macro      3.6
================================  ======  ============================================  ========

The cells draw 1.27 uA per um of rail (48,600 um of rail on each net). Between two groups of
columns 6.7 um apart, on 27.9 ohm/um (M1 and M2 in parallel), a rail drops I R L^2 / 8 =
0.2 mV. A rail that ends at a macro halo is fed from one side only, over up to 7.6 um, and
drops I R L^2 / 2 = 1.0 mV at the mean load; rows of flops draw several times the mean, so
this part takes the largest share of the budget. A group of three columns carries 9.8 uA of
a rail, 3.3 uA a stack, on 81 ohm of cuts and up to 24 ohm of M7 piece. A macro's current
enters its pin shapes at the macro's centre in the analysis. H0 and H1 draw 2.86 mA each over
44 pin shapes of 8.4 um, 65 uA a shape, which runs up to 3.5 um of pin (5.1 ohm/um) to two
or three stacks of 46 ohm of cuts and up to 24 ohm of piece: 3.6 mV with the M9 straps held
at the supply. The other macros stay under 1.4 mV.

The M9 pitch follows from the two macro-sized parts. At 10.24 um the rail ends beside the
macros drop 1.8 times as much, and the estimate below read 2.77% on VSS there, at the west end
of a row of flops beside P1 (1.56% at 7.68 um). At 12.8 um or more no offset gives H0 and H1
two columns of each net (6.36 um of H0 is clear of its pin edge). 7.68 um is 30
reserved-track periods, and the offset of 3.328 um gives every macro at least two columns of
each net. The strap width of 1.6 um holds three columns with 0.1 um to the strap edges and
stays below the 1.805 um at which an M8 or M9 wire needs two cuts from below, so one V8 serves
each pad.

The estimate (``make grid-drop``) reads the placed database with the M9 pins as the sources,
the macros at the requirements' figures and the cells at the activity that brings the total to
70.2 mW, and solves the grid with OpenROAD's analyze_power_grid:

=====  =====================  ==========================================
rail   static drop            worst instance
=====  =====================  ==========================================
VDD    1.84% (12.9 mV)        H0 (``u_hist.u_bank0.u_mem``)
VSS    1.55% (10.8 mV)        clock gate ``u_hdr.u_store.u_odd_gate``
=====  =====================  ==========================================

Both rails stay inside the limit and miss the aim of 1.5%. On the routed database of the
release netlist sign-off reads 1.83% on VDD and 1.18% on VSS (runs/route_release.rst), and the
same estimate on its placed database 1.84% and 1.69%. The part of H0's drop above the
budget is not in its stacks or pin shapes: solving the network around H0 alone with its M9
straps held at the supply gives 3.6 mV (10.24 um grid), so the rest comes from how the solver
feeds the M9 pins, which we have not traced. On the previous grid (stacks at 285 of the 1,921
macro pin shapes) the same estimate gives 4.39% on VDD and 3.67% on VSS at H0, against
sign-off's 4.38% and 3.64%. The activity is one global figure, so hot rows follow the
placement's flops rather than the workload.

Stacks and pieces take tracks from the signal layers. Counted as the track length within a
spacing of a grid shape:

=====  ===============  ====================
layer  tracks touched   track length taken
=====  ===============  ====================
M2     none             0 (stacks land on the rails)
M3     468 of 5,620     0.75%
M4     3,066 of 4,888   1.35%
M5     468 of 4,215     2.31%
M6     3,247 of 3,666   4.19%
M7     468 of 3,161     9.13%
=====  ===============  ====================

On M6 and M7 the reserved tracks take a quarter of the tracks besides. The longest M7 run of a
column is 1.89 um.

Floorplan and clocking
----------------------

The data flow runs west to east: tokens enter at the west pins into ING, T0/T1 and the
histograms in the south-west, the prefix pair and the lanes take the north centre, CB, W and
HDR the south centre, and PACK with K0/K1 the east, beside the output pins. The ring and scan
pins and ``clk`` and ``rst_n`` are on the south edge.

``clk`` enters at the south centre. The critical sinks are the input and ready flops at the
west pins, about 100 um across and 20 um up from the root, and the farthest are the flops beside
the north end of T0/T1, about 300 um of Manhattan path away. The ready flop's budget above
limits the insertion delay on the west branch. Because the trunk is confined to M5 and M6 at double spacing, with every
fourth M6 track reserved, the trunk to the west port flops is planned as a short branch of
its own ahead of the north branches. ``ring_clk`` drives only RING and chain 15 and is placed
beside the south ring pins.

A clock gate drives its registers itself wherever one gate master (ICGx1 to ICGx8DC) gives
at most 56 ps of clock pin slew at SS on placement estimates, so that its output is a leaf net
and only its input a trunk. Where none does, the group is split over two gates, and where the
halves still fail the gate keeps a buffer tree. On the current netlist that gives 81 groups
driven directly (the 60 PACK distance-table entries, the COST accumulators, run totals and sum,
and the HIST records, of which 9 are split) and 17 groups of 77 to 640 registers with a tree
(runs/clock_gates.rst). The tree builder balances the rest, and each direct gate's clock pin
is hung on the tree level whose arrival puts its registers nearest the clock's mean.

Trunk landings and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Below M5 a trunk net may only have the via stack down to each of its pins, so the
manufacturability check allows on each layer a landing no longer than such a stack needs. The
check derives that length from the kit and the block's track grids when it runs. The two vias
of a landing sit on a track of the layer below and a track of the layer above, and the landing
spans their metal across the largest offset between a track above and the nearest track below,
taken over the common period of the two grids. On M2 the via down sits on the pin itself, and
ASAP7 cell pins lie on the 54 nm site grid, so a pin can fall halfway between two M3 tracks. A
wire segment ends half its width past its via's centre, inside that metal. Where the span is
shorter than the minimum area allows, the router adds a patch. It sizes the patch as if both
vias had the shorter metal, so a patched landing is longer than the minimum-area length (on
the 1 nm manufacturing grid) by the difference of the two vias' reaches.

=====  ========================  ===================  =========  ===================  =========
layer  via metal below + above   offset (um)          span (um)  minimum area + via   landing
       (um)                                                      difference (um)      (um)
=====  ========================  ===================  =========  ===================  =========
M2     0.014 + 0.014             0.018 (pins to M3)   0.046      0.037 + 0            0.046
M3     0.014 + 0.017             0.021 (M2 to M4)     0.052      0.037 + 0.003        0.052
M4     0.020 + 0.023             0.015 (M3 to M5)     0.058      0.084 + 0.003        0.087
=====  ========================  ===================  =========  ===================  =========

The check joins a trunk net's wires and patches on M1 to M4, its vias V1 to V3 and its pin
shapes into connected groups. A group is a pin stack when it reaches exactly one pin, meets a
V4, and has at most one landing on each layer, none longer than the table's. Every wire piece
of any other group counts as stray. The router's landings at clean pin stacks are 0.084 or
0.087 um on M4 and 0.037 or 0.046 um on M2.

Double spacing is measured on the routed shapes as well as carried as a rule by each trunk
net. Every trunk wire and via metal on M5 and M6 is compared with every shape of another net
on its layer (signal and special wires, fill, and pin and obstruction shapes), edge to edge,
or corner to corner when the boxes are apart in both axes. A gap under twice the layer's
minimum spacing (0.048 um on M5, 0.064 um on M6) counts, and so does a touch. The gap of a
trunk shape to the nearest reserved track is checked against the same double spacing.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

``model/henc.py`` follows this note bit for bit and runs the block token by token, with the
testbench's events (below). For every finished stream it decodes the output with zlib as raw
Deflate and compares the result with a plain LZ77 expansion of the stream's well-formed
tokens. It also checks every code for Kraft equality and its length limit, and every cost
and best(j) for the widths above. ``python3 -m unittest discover -s tests`` runs its own
tests.

Vector cases
~~~~~~~~~~~~

``model/gen_cases.py`` writes each case into ``tests/cases/<case>/``, and
``python3 model/gen_cases.py --check`` fails when the committed files differ from a fresh
generation. A case holds its tokens, its events, the expected output words, the counts, and
a summary of every group (window sizes, settings, the split the model chose, and per block
the used symbols and header fields). Half of the literals drawn at random carry random values
in bits [31:9], which the block must ignore, and the model's output is the same as with those
bits clear. The cases written symbol by symbol (the 7-bit limit, Fibonacci weights, the heavy
histogram word) and ``hist_clear`` keep them clear.

==============  ======  ======  ======  ====================================================
case            tokens  words   events  covers
==============  ======  ======  ======  ====================================================
workload        24,576  3,928   0       12 groups, one block or two with 120 to 220 used
                                        symbols, split at every window edge 0 to 6,
                                        (0..0)(1..7) three times
backpressure    4,840   780     0       mixed streams and malformed tokens; the testbench
                                        adds gaps and output stalls
stream_ends     8,427   1,402   2       ``last`` on the first token, the 256th, the 2,048th
                                        and the 2,049th, on malformed tokens (two empty
                                        groups), short streams, every malformed rule; a last
                                        stream of literals with stale fields (symbol 65
                                        with distance code 31, all of bits [31:9] set,
                                        each field alone) between two DRAIN events
code_corners    7,654   777     2       one distance code (0, and 6), no matches, one
                                        literal, the end-of-block-only block, the 7-bit
                                        limit acting, 14-bit literal/length and 12-bit
                                        distance codes
prefix_release  20,480  2,925   0       back-to-back splits after windows 0, 1, 2, 0, then
                                        groups of three to eight blocks
settings        19,433  3,275   11      split enable, ``hdr_base``, ``hdr_per_symbol`` at
                                        and inside group boundaries; enable off and on inside
                                        a group, at a boundary and while idle
resets          17,438  2,206   10      core and ring resets in mid-traffic and while idle,
                                        tokens right after each
count_corners   6,068   373     2       seven counts of 256 or more in one histogram word, a
                                        count one eighth below a trial length step that
                                        decides the split, a 15-bit literal/length code
hist_clear      4,467   505     8       a first stream on the histograms' power-up contents,
                                        then core resets with counts left in window 0 (H0),
                                        window 1 (H1), three tokens into window 1 while H0
                                        drains, and window 2 (H0), each followed at once by
                                        a new stream
==============  ======  ======  ======  ====================================================

Events
~~~~~~

An event belongs to a token index and takes place before that token is offered; the token
count as index means after the last token. Events on one index are taken in file order.

==============  ==================================================================================
event           testbench action and expected outcome
==============  ==================================================================================
SETTINGS        Waits until every earlier token is accepted, writes the settings through the
                ring with an update, and waits until ``pending`` reads 0. The settings apply to
                every group whose first well-formed token comes later.
DRAIN           Waits until every expected word up to this point has arrived and the status
                reports idle.
CORE_RESET      Pulses ``rst_n`` once every earlier token is accepted. The stream in progress
                is abandoned and has no expected words: the testbench discards every word
                that arrives after the last DRAIN and before the reset. A case puts a DRAIN
                at the first token of each stream that a reset abandons. The next token
                starts a new stream, and the core takes the ring's current settings.
RING_RESET      Pulses ``ring_rst_n``. The ring's settings return to their reset values and
                the core keeps its own, so the output does not change.
==============  ==================================================================================

Enable. After settings with enable = 0 the core takes the tokens of the group that is open
when they arrive and then holds ``tok_ready`` low, or holds it low at once when no group is
open. A case therefore places the next SETTINGS event, with enable = 1, no later than the
first token after the open group, and at the same index when no group is open. The model
rejects a case that offers a token to a stopped core.

Core reset and settings. Whether the settings transfer after a core reset lands before or
after the first group of the new stream opens depends on the testbench's timing. The
generator runs every case both ways and fails if the output differs, so no case depends on
it.

Testbench
~~~~~~~~~

``tb/herse_henc_tb.sv`` offers a case's tokens on the port, carries out its events, and
compares every output word with ``expect.hex`` in order. Before the run it decodes the
expected words as Deflate and matches them against the case's well-formed tokens, using its
own copy of the malformed rules, which also gives the dropped and block counts that the ring
status must show. It checks the handshakes, the hold of a word under back-pressure,
``out_keep``, the ports during and after each reset, and the status at every DRAIN and at the
end of a run. After each core reset ``tok_ready`` must be 0 through edge 82 and 1 at edge 83
(interface note, Resets), and a token held on the port through the reset must be
taken at edge 83.

==============================================  ==============================================
run                                             traffic and purpose
==============================================  ==============================================
``+test=workload``                              no gaps, ``out_ready`` high; the figure
``+test=backpressure +traffic=random +seed=1``  random token gaps and ``out_ready``
``+test=backpressure +traffic=stall +seed=2``   long output stalls that hold ``tok_ready`` low
``+test=stream_ends +traffic=random +seed=3``   stream ends and stale literal fields
``+test=code_corners``                          code corners, no gaps
``+test=prefix_release``                        prefix-slot release, no gaps
``+test=settings +traffic=random +seed=4``      settings through the ring
``+test=resets +traffic=random +seed=5``        core and ring resets in traffic
``+test=ring +case=stream_ends``                ring accesses around resets and updates, and
                                                ring resets in token traffic
``+test=count_corners``                         count and code-length corners
``+test=hist_clear +verilator+rand+reset+2``    histogram clear after power-up and resets
``+test=open_group``                            settings and enable 0 written while the first
                                                token of a group, or a malformed token, waits
                                                for its token bank
==============================================  ==============================================

Settings while a group waits. In the ``open_group`` run two short streams fill both token
banks, so the first token of the next group is taken and then waits for the first bank with
``tok_ready`` low. The settings are shifted into the chain ahead and the update takes the
first ring edge after that token's handshake. The bench checks from the ports that the
settings reach the core (four ``clk`` edges after the update edge) while ``tok_ready`` is
still low for the wait. The group must then be sent under the settings it took at its first
token, and with ``enable`` 0 it must take all its tokens within 6,000 ``clk`` edges of the
update, after which ``tok_ready`` stays low. In a third pass a malformed token without
``last`` waits ahead of the group's first well-formed token, and the group must keep the
default settings that it took at that token's handshake, although its split would change
with ``hdr_base`` 6. In the next pass a malformed match (distance code 0, distance extra
value 1) waits alone with no group open while settings with ``enable`` 0 arrive, and
``tok_ready`` must stay low until settings with ``enable`` 1 are written, at most 6,000
``clk`` edges later. Two more passes put a stream of one token with ``last``, and then one of
two tokens, behind the two short streams, so the group opens and closes at the port while
its tokens wait for the first bank, and write ``enable`` 0 at the first ring edge after the
last handshake. A third writes ``enable`` 0 just after a group closed by its 2,048th
well-formed token, and a fourth while a waiting group is open, which must then take all its
tokens. Whenever settings with ``enable`` 1 are written into a core stopped with no group
open, the bench offers the next tokens through the write, and ``tok_ready`` must be low from
the 2nd ``clk`` edge after ``enable`` 0 reached the core and from the 3rd after the
handshake that closed the last group.

Status after a ring reset. At the end of the ``ring`` run the bench offers a malformed token
on every ``clk`` edge, so ``accepted`` counts one per edge and opens no group. It then pulses
``ring_rst_n`` for 1, 5 and 100 ring cycles and captures once after each end, at every edge
from 1 to 12, three times each at varied ``clk`` phases. It dates each snapshot by its
``accepted`` value against its own count of handshakes at each ``clk`` edge. A capture must
read either the reset values or a snapshot taken after the end of the reset and between 3.5
and 9 ring periods old, and from edge 10 on it must read the core. The bench prints, for
each reset length, the first edge from which every capture read the core and the ages seen.

Memories at power-up. The bench is built by Verilator with random initial values enabled
(``--x-initial unique``), and a run draws them only with ``+verilator+rand+reset+2``;
otherwise every flop and memory word starts at zero. The ``hist_clear`` run sets it, so H0 and
H1 hold random words when the first stream counts in them, and the bench fails that run when
the option is missing. Its later streams follow core resets that leave counts in H0, in H1 or
in both, with ``tok_valid`` held high through the reset. With the clear skipped in HIST, the
first stream's first word differs; with the clear skipped and a zero start, the first stream
after a reset differs.

Throughput figure. The workload run dates each group by its first accepted token and prints

    FIGURE group_cycles = max over g >= 2 of ceil((start(g + 2) - start(g)) / 2)

over groups of one stream, the first two left out as they fill both token banks. This is the
sustained rate. Single periods alternate between about 2,048 and 2,047 + O, because group
g + 2 waits for the bank that group g still holds, so the largest single period exceeds P by
about O / 2 even when every group meets it. The bench prints the largest single period from
group 2 on as ``INFO group_period_max``, which is not a figure. The goal of 2,500 cycles
applies to ``group_cycles``.
