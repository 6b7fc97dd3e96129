Herse-HENC specification
========================

Herse-HENC is the block-splitting Deflate Huffman encoder of the storage compression
accelerator. It takes one LZ77 token per cycle from its match-search engine, cuts the token
stream into groups of 2,048 tokens, chooses block boundaries at 256-token window edges inside
each group, builds a dynamic Huffman code for every block and sends a raw Deflate bitstream
(RFC 1951, DEFLATE Compressed Data Format Specification version 1.3) on a 64-bit stream.
The level is ``herse_henc``, flat, closed in ASAP7 at 900 MHz (1.11 ns) with nine SRAM macros.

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

A token is malformed when any of these holds:

- the symbol is 256 or above 285;
- it is a literal and any of bits [31:9] is set;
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
once when no group is open. A group is open from its first well-formed token until it
closes; malformed tokens open no group. With enable = 0 the open group still finishes and
``tok_ready`` then stays low until settings with enable = 1 arrive. After a core reset the
core runs on the reset values until the ring's current settings arrive, and a group opened
before that keeps the reset values (interface note, Resets).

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
CB         block counts, sort, Huffman lengths, canonical codes,       W, K (write)
           distance code builder
HDR        run-length coding, code-length code, header words           K (write)
PACK       header and token emission, bit accumulator, output          T, K (read)
RING       serial settings and status, crossings                       none
=========  ==========================================================  ==============

Memory word layouts
~~~~~~~~~~~~~~~~~~~

- T0/T1 (2048 x 39), one group each, addressed by token index: [31:0] token bits [31:0],
  [34:32] length extra count, [38:35] distance extra count.
- H0/H1 (128 x 64): four 16-bit counts a word, word = symbol / 4, field = symbol mod 4 (words
  0 to 71 used). A read returns the old word when the same word is written in that cycle.
- P0/P1 (256 x 256), identical copies, address {slot[2:0], word[4:0]}. Slot w holds the counts
  of windows 0 to w of the group. Words 0 to 17 hold literal/length symbols 16k to 16k+15,
  word 18 distance codes 0 to 15, word 19 distance codes 16 to 29 in fields 0 to 13, the token
  count N in field 14 and the match count D in field 15. Field f is bits [16f+15:16f].
- W (256 x 128): code builder working store, private to CB.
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
  a cycle, no back-pressure. ``hc_valid`` with a window record closes the current window after
  a token in the same cycle. The record carries the window index, group end, stream end,
  empty (no tokens; it only closes the group), the window's token count, the token bank, and
  the group's settings. ``hist_next_free`` tells ING that the bank the next window will count
  in is drained and clear; ING sends no token of a new window while it is low. HIST accepts a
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

Clocking, resets and scan
-------------------------

There are two clocks, ``clk`` (1.11 ns) and ``ring_clk`` (10 ns), asynchronous to each other.
Each reset asserts asynchronously and is released through a two-flop synchronizer of its
domain. All other flops reset synchronously from the synchronizer output. In ``scan_mode`` the
synchronizer is bypassed by the reset pin. ``tok_ready`` and ``out_valid`` are gated by the
synchronized reset, so they fall as soon as the reset pin asserts. Clock gates sit at unit
level behind ``henc_clock_gate``, opened by ``scan_en``. Synthesis maps flops to non-scan cells;
the flow swaps them for scan flops and stitches 16 chains by placement (15 on ``clk``, chain 15
on ``ring_clk``).

Cycle model
-----------

The goal is a group every 2,500 cycles at 16 lanes when a group splits into at most two
blocks. Token buffer T(g mod 2) holds group g until PACK has sent it, so ingest of group
g + 2 waits for the end of group g's packing. With O the cycles from a group's last token to
the start of its token packing, plus the second header and any PACK stall inside the group,
the steady-state period is

    P = 2,048 + ceil(O / 2)

The step costs below are estimates. They come from the architecture note (Schedule and
throughput) and are replaced by the RTL's own cycle counts as the units are written.
``model/cycles.py`` computes every figure in this section.

Schedule
~~~~~~~~

Cycles after the group's last token, at 16 lanes, with n used literal/length symbols in the
first block (end-of-block included):

==============================================================  ==========
step                                                            cycles
==============================================================  ==========
drain window 7, price runs (0..7) to (7..7) as the drain runs   170
split and block list                                            5
CB front end: 20 count reads, sort, merge, node depths          20 + 1.5n
CB back end: leaf lengths two a cycle                           0.5n
HDR: run-length codes four lengths a cycle, code-length code    140
header of block 1                                               60
header of block 2 and PACK stall                                60
O                                                               455 + 2n
==============================================================  ==========

Pricing. A run is 20 prefix words of 16 fields, 320 fields. Window j's close prices j + 1
runs at ceil(320 / LANES) cycles each, and the drain of the window (72 histogram words, about
76 cycles) bounds it from below. Window j's pricing starts when the window closes or when
window j - 1's pricing ends, whichever is later. At 16 lanes every window's pricing ends
inside the next window, and window 7 ends 8 x 20 + 10 = 170 cycles after the last token.
With fewer lanes window 6 can overrun its window, and window 7 inherits the backlog (24 cycles
at 8 lanes).

Length stream. The unit interface sends a block's code lengths from CB to HDR two a beat, in
158 beats whatever n is, after the leaf lengths have been dealt. HDR can run-length code the
beats as they arrive and is then left with the code-length code (about 40 cycles) and the
header word writes (about 21). This second schedule has a back end of 0.5n + 158 and an HDR
step of 61, which is 79 cycles more than the table:

=====  ==========  ==========  ==============  ==============
n      O, table    P, table    O, interface    P, interface
=====  ==========  ==========  ==============  ==============
120    695         2,396       774             2,435
220    895         2,496       974             2,535
286    1,027       2,562       1,106           2,601
=====  ==========  ==========  ==============  ==============

The table schedule meets 2,500 up to n = 224, the interface schedule only up to n = 185.
The gap is the dealing pass in front of the length stream. It closes if the back end deals
each symbol's length from its sorted rank as it streams the lengths, which removes the 0.5n
pass, or if the stream carries four lengths a beat. Until the RTL's counts are in, we hold
CB and HDR to the table, and the workload run's ``FIGURE group_cycles`` decides. At n = 286
the period is over 2,500 in both schedules, as the architecture note allows.

One-window first block
~~~~~~~~~~~~~~~~~~~~~~

CB has two stages. Block 2's front end starts when block 1's front end ends, its back end
when block 1's back end ends, and HDR takes it after block 1. In the table schedule PACK
starts block 1's tokens at 395 + 2n1 and is free again at 651 + 2n1 for a 256-token block 1,
while block 2's header words are ready at 355 + 1.5n1 + 2n2. The stall before block 2's header
is therefore

    stall = max(0, 2n2 - 0.5n1 - 296),    O = 455 + 2n1 + stall

=====  =====  =====  ======  ======
n1     n2     stall  O       P
=====  =====  =====  ======  ======
120    220    84     779     2,438
150    200    29     784     2,440
220    220    34     929     2,513
286    286    133    1,160   2,628
=====  =====  =====  ======  ======

A one-window first block misses the goal only when both blocks use about 220 symbols or
more, and a 256-token block with 220 symbols is almost all distinct literals. The workload's
one-window first blocks use 132 to 141 symbols, for an estimated P of 2,417 to 2,430.

Lanes
~~~~~

==========  ===========  ==============  ==========  ==========
``LANES``   cycles/run   drain + price   P, n = 220  largest n
==========  ===========  ==============  ==========  ==========
8           40           354             2,588       132
10          32           266             2,544       176
12          27           226             2,524       196
14          23           194             2,508       212
15          22           186             2,504       216
16          20           170             2,496       224
==========  ===========  ==============  ==========  ==========

The table schedule meets 2,500 at n = 220 with 16 lanes only, with 4 cycles to spare, so
``LANES`` stays at 16 unless the RTL's counts come in lower than the estimate.

Code table port
~~~~~~~~~~~~~~~

A K bank has one port and one owner at a time. CB claims the bank and writes words 0 to 142
in step with the length beats (word w holds the two symbols of beat w). HDR writes the
header words from word 143 after the last beat and then hands the block to PACK, which reads
the header words and then one code word per token until it releases the bank. Blocks
alternate between K0 and K1, so the table write of block b + 1 runs while PACK reads block b
from the other bank, and no access ever waits for another on one bank.

Sizes and margins
-----------------

Area
~~~~

=================================  =======  ==============  ============
item                               count    each (um2)      total (um2)
=================================  =======  ==============  ============
standard cells, 0.12 um2 each      50,000                   6,000
T0, T1 (2048 x 39)                 2        20.3 x 166.6    6,764
H0, H1 (128 x 64, 1R1W)            2        8.4 x 33.6      564
P0, P1 (256 x 256)                 2        33.3 x 84.0     5,594
W (256 x 128)                      1        16.7 x 84.0     1,403
K0, K1 (256 x 64)                  2        16.7 x 42.0     1,403
cells and macros                                            21,728
core at 52% utilization                                     41,785
=================================  =======  ==============  ============

The mean cell area is an estimate (a scan flop, SDFHx1, is 0.36 um2 and a NAND2xp5 far
less), and the first synthesis replaces it. We plan the core at 190 x 221 um (42,000 um2,
height over width 1.16). Across the width the west macro column (T1, a 7 um pin channel, T0)
takes 47.6 um, the prefix pair with its 40 um channel 106.6 um and the K column 16.7 um,
170.9 um in all, which leaves 19 um for halos and the channels between columns. Along the
height the token macros take 166.6 of 221 um and leave 54 um below them for the token pins,
ING, H0 and H1; P0 and P1 (84 um) over W (84 um) take 168 um.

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

Floorplan and clocking
----------------------

The data flow runs west to east: tokens enter at the west pins into ING, T0/T1 and the
histograms in the south-west, the prefix pair and the lanes take the north centre, CB, W and
HDR the south centre, and PACK with K0/K1 the east, beside the output pins. The ring and scan
pins and ``clk`` and ``rst_n`` are on the south edge.

``clk`` enters at the south centre. The critical sinks are the input and ready flops at the
west pins, about 95 um across and 20 um up from the root, and the farthest are the flops beside
the north end of T0/T1, about 300 um of Manhattan path away. The ready flop's budget above
limits the insertion delay on the west branch. Because the trunk is confined to M5 and M6 at double spacing, with every
fourth M6 track reserved, the trunk to the west port flops is planned as a short branch of
its own ahead of the north branches. ``ring_clk`` drives only RING and chain 15 and is placed
beside the south ring pins.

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
the used symbols and header fields).

==============  ======  ======  ======  ====================================================
case            tokens  words   events  covers
==============  ======  ======  ======  ====================================================
workload        24,576  3,928   0       12 groups, one block or two with 120 to 220 used
                                        symbols, split at every window edge 0 to 6,
                                        (0..0)(1..7) three times
backpressure    4,840   780     0       mixed streams and malformed tokens; the testbench
                                        adds gaps and output stalls
stream_ends     8,156   1,356   0       ``last`` on the first token, the 256th, the 2,048th
                                        and the 2,049th, on malformed tokens (two empty
                                        groups), short streams, every malformed rule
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
