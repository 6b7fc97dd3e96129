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
have none, and code c of 4 and above has c / 2 - 1 (integer division).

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
window may be partial. A window that would hold no tokens (``last`` on a malformed token)
does not exist: it only closes its group. If the group then holds no window at all, the
group is empty and is sent as one final block that holds only end-of-block.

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

A literal/length or distance code never exceeds 15 bits: a Huffman code longer than 15 bits
needs a total weight of at least 2,584 (the Fibonacci bound), and a block weighs at most
2,049 (2,048 tokens and end-of-block). Steps 4 and 5 therefore never act for those codes and
the builders have no 15-bit limiter. The 7-bit limit of the code-length code can act.

Block header
------------

HLIT is the number of literal/length codes minus 257, up to the highest symbol with a
nonzero length. HDIST is the number of distance codes minus 1, up to the highest code with
a nonzero length. The HLIT + 257 literal/length lengths and the HDIST + 1 distance lengths
form one sequence, which is run-length coded from its start:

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
has ``out_keep`` all ones.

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
once when no group is open. With enable = 0 the open group still finishes and ``tok_ready``
then stays low.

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
