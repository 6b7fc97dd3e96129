Herse-HENC interface
====================

Herse-HENC takes one LZ77 token a cycle on a valid/ready port and sends a raw Deflate stream
(RFC 1951) in 64-bit words on a second valid/ready port, both on ``clk``. Settings and status
are reached through a serial register ring on ``ring_clk``, which is asynchronous to ``clk``.
This note gives everything that is seen at the ports and in the ring, so that the block can be
verified from it with the reference model. Algorithms (cost estimate, split, code
construction, header, packing) are in the Herse-HENC specification and are not repeated.

Ports
-----

A transfer on a valid/ready port happens at a rising edge of its clock with valid and ready
both high. Inputs are sampled and outputs change on the rising edge.

=================  =====  =====  =====  ============  ==============================================
port               dir    width  edge   clock         meaning
=================  =====  =====  =====  ============  ==============================================
``clk``            in     1      south  (clock)       core clock, 1.11 ns
``rst_n``          in     1      south  async         core reset, active low
``tok_valid``      in     1      west   ``clk``       a token is offered
``tok_ready``      out    1      west   ``clk``       the block takes a token; a flop gated by reset
``tok_data``       in     36     west   ``clk``       token (below)
``out_valid``      out    1      east   ``clk``       a word is offered; a flop gated by reset
``out_ready``      in     1      east   ``clk``       the consumer takes the word
``out_data``       out    64     east   ``clk``       output word, stream bit k in ``out_data[k]``
``out_last``       out    1      east   ``clk``       last word of a Deflate stream
``out_keep``       out    8      east   ``clk``       valid bytes of the word, from byte 0 upward
``ring_clk``       in     1      south  (clock)       ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``     in     1      south  async         ring reset, active low
``ring_in``        in     1      south  ``ring_clk``  serial data into the chain
``ring_out``       out    1      south  ``ring_clk``  serial data out of the chain, from a flop
``ring_shift``     in     1      south  ``ring_clk``  shift the chain one bit
``ring_capture``   in     1      south  ``ring_clk``  load the chain from shadow and status
``ring_update``    in     1      south  ``ring_clk``  copy the chain's settings into the shadow
``scan_en``        in     1      south  (static)      scan shift enable; opens every clock gate
``scan_mode``      in     1      south  (static)      test mode; resets come straight from the pins
``scan_in``        in     16     south  see note      scan chain inputs
``scan_out``       out    16     south  see note      scan chain outputs
=================  =====  =====  =====  ============  ==============================================

Scan chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``. In functional mode
``scan_en`` and ``scan_mode`` are held at 0. The chains are stitched by the flow after
placement, so ``scan_out`` is driven 0 at RTL.

Token port
----------

Token fields
~~~~~~~~~~~~

=========  ==============================================================
bits       field
=========  ==============================================================
8:0        literal (0 to 255) or length symbol (257 to 285)
13:9       length extra bits of a match, value
18:14      distance code of a match (0 to 29)
31:19      distance extra bits of a match, value
32         ``last``, the final token of a stream
35:33      reserved, zero
=========  ==============================================================

The extra-bit counts are those of RFC 1951, section 3.2.5: length symbols 257 to 264 and 285
have none, symbols 265 + 4k to 268 + 4k have k + 1 (k = 0 to 4), distance codes 0 to 3 have
none and code c of 4 and above has c / 2 - 1.

A match engine may leave stale values in bits 31:9 of a literal. For symbols 0 to 255 these
bits are never read: they are not checked, they add no distance or match count, and the
literal is sent as its code alone. A literal with any value there is well-formed unless a
reserved bit is set.

Malformed tokens
~~~~~~~~~~~~~~~~

A token is malformed when any of these holds:

- the symbol is 256 or above 285;
- it is a match and the length extra value does not fit in its symbol's extra-bit count;
- it is a match and the distance code is above 29;
- it is a match and the distance extra value does not fit in its code's extra-bit count;
- a reserved bit is set.

A malformed token is taken on the port like any other and counted in ``accepted`` and
``dropped``. It sets the sticky ``malformed`` flag, and it is neither stored nor counted in
any histogram, so the output stays a valid Deflate stream of the well-formed tokens. Its
``last`` bit still ends the stream.

Streams, groups and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream starts with the first token after a core reset or after a token with ``last``. Its
well-formed tokens are counted in groups of 2,048 and windows of 256. A window closes on its
256th well-formed token or on ``last``, and a group closes on its eighth window or on ``last``.
Every block is dynamic, lies inside one group and starts and ends at window edges. BFINAL is
set on the last block of the last group of a stream only.

=============================================  ================================================
``last`` on                                    outcome
=============================================  ================================================
the first token, well-formed                   one group of one window of one token, one final
                                               block
the first token, malformed                     an empty group: one final block holding only
                                               end-of-block
a well-formed token inside a window            the window closes with that token and ends the
                                               group and the stream
the 256th well-formed token of a window        the window closes full and the group ends there;
                                               no empty window follows
the first well-formed token of a window        that window holds one token
the 2,048th well-formed token                  the group closes full with eight windows and
                                               carries BFINAL; no empty group follows
the 2,049th token, well-formed                 a second group of one window of one token
a malformed token inside a window              the window closes with the well-formed tokens
                                               before it
a malformed token right after a window edge    no window is opened, and the group closes with
(256k well-formed tokens, k = 1 to 7)          the k windows it has
a malformed token right after a group edge     the new group is empty and is sent as a final
(2,048 well-formed tokens)                     block holding only end-of-block
=============================================  ================================================

The ``groups`` counter counts every closed group, the empty ones included, and ``blocks``
counts every block sent, the end-of-block-only ones included.

Flow control
~~~~~~~~~~~~

``tok_ready`` comes straight from a flop. Because it is decided a cycle ahead, the block
keeps two entries of room behind it, so every token offered while ``tok_ready`` is high is
taken. ``tok_ready`` falls when the token buffer for the next group, the histogram bank for
the next window or the prefix store is not free in time, and while ``enable`` is 0 and no
group is open. After a core reset it stays low until the histogram clear has ended (Resets).
With ``enable`` 0 the group that is open when the setting arrives still takes its tokens up
to its close. Up to two tokens can be taken after that group's last token, or after
``enable`` 0 reaches the core while no group is open, because ``tok_ready`` is decided a
cycle ahead. They wait inside, neither coded nor counted in
``groups``, until settings with ``enable`` 1 arrive, and ``idle`` reads 0 meanwhile.

Output stream
-------------

Each output word carries the stream least significant bit first: stream bit k of a word is
``out_data[k]``, so byte i is ``out_data[8i+7:8i]``, and the bits within the stream are in the
order of RFC 1951, section 3.1.1 (numbers least significant bit first, Huffman codes most
significant bit first). Blocks follow each other with no byte alignment. After the final
block the stream is padded with zero bits to a byte boundary, and that word has ``out_last``
set. ``out_keep`` marks the valid bytes of the last word from byte 0 upward (1 to 8 bytes),
and the bytes above it are zero. Every other word has ``out_keep`` all ones. ``out_data``,
``out_last`` and ``out_keep`` are held while ``out_valid`` is high and ``out_ready`` is low. The
``bytes`` counter adds the valid bytes of each word sent.

Register ring
-------------

Settings and status are reached through a 159-bit shift chain on ``ring_clk``. The chain has
a settings part (bits 0 to 25), which is copied into a ring-domain settings shadow on an
update and sent to the core, and a status part (bits 26 to 158), which is loaded on a capture
and is read only. Bit 0 drives ``ring_out`` from its flop, and ``ring_in`` enters at bit 158,
so the first bit shifted out after a capture is bit 0, and the first bit shifted in ends in
bit 0 after 159 shifts. On a ring of several encoders the chain lengths add.

Bit map
~~~~~~~

==========  ======================  ========  ========  =============================================
bits        field                   part      reset     meaning
==========  ======================  ========  ========  =============================================
0           ``enable``              settings  1         accept tokens
1           ``split_enable``        settings  1         search block boundaries
17:2        ``hdr_base``            settings  70        header estimate, bits per block
25:18       ``hdr_per_symbol``      settings  5         header estimate, bits per used symbol
26          ``pending``             status    0         settings transfer pending (ring domain)
27          ``core_in_reset``       status    0         core reset seen in the ring domain (live)
28          ``core_reset``          status    0         core has been reset (sticky, ring domain)
29          ``malformed``           status    0         a malformed token was dropped (sticky, core)
30          ``idle``                status    0         every unit of the core is idle, no group is
                                                        open and no token waits inside
62:31       ``accepted``            status    0         tokens taken on the token port
78:63       ``dropped``             status    0         malformed tokens dropped
102:79      ``groups``              status    0         groups closed
126:103     ``blocks``              status    0         blocks sent
158:127     ``bytes``               status    0         output bytes
==========  ======================  ========  ========  =============================================

Fields are little-endian inside the chain: the lowest bit of a field is at the lowest bit
position. Counters wrap. ``accepted`` counts a token at its handshake. ``dropped`` and
``malformed`` count a malformed token, and ``groups`` a group's last token, one cycle
after ING takes the token from the two-entry buffer behind the port, which can be
hundreds of cycles after the handshake while a group's first token waits for its token
bank. A stream left without ``last`` keeps its group open, so ``idle`` stays 0. Bits 29 to 158 are one snapshot of the core taken at a single
``clk`` edge. Bits 26 to 28 are kept in the ring domain and are sampled at the capture edge.

Operations
~~~~~~~~~~

``ring_shift``, ``ring_capture`` and ``ring_update`` are sampled on the rising edge of
``ring_clk``. At most one operation takes place per edge, in the order of priority update,
capture, shift. An edge with none of them holds the chain.

=========  ===================================================================================
operation  effect at the edge
=========  ===================================================================================
update     If ``pending`` is 0, the shadow takes chain bits 25:0 and a transfer to the core
           starts, so ``pending`` rises. If ``pending`` is 1, the update is dropped and the
           shadow is held. Either way the chain holds.
capture    Bits 25:0 take the shadow, bits 158:26 take the status. The core is never waited
           for: the status comes from a ring-domain copy that the core refreshes continuously.
shift      Bit i takes bit i + 1, and bit 158 takes ``ring_in``.
=========  ===================================================================================

A host reads and writes in one pass: capture, 159 shifts (reading ``ring_out`` before each
shift edge and driving ``ring_in`` for it), then update. The status bits shifted in are
ignored. A capture after an update reads back the shadow, so a dropped update shows as the
old settings.

Timing
~~~~~~

Edges are rising ``ring_clk`` edges, counted from the edge that samples the operation (edge 0).
A capture at edge k reads the ring-domain flags as they stood just before edge k. The
figures assume the specified clocks (``clk`` 1.11 ns, ``ring_clk`` 10 ns): a value that crosses
into the core is taken within four ``clk`` edges, well inside one ``ring_clk`` period, so every
count in ``ring_clk`` edges below is exact.

=====================================  =================================================================
event                                  timing
=====================================  =================================================================
capture to ``ring_out``                bit 0 is on ``ring_out`` after edge 0, bit k after k more shifts
age of a captured snapshot             bits 29 to 158 were taken in the core between 3.5 and 9
                                       ``ring_clk`` periods before the capture edge
status refresh                         the ring-domain copy is renewed every 6 ``ring_clk`` periods
update to the core                     the core holds the new settings from the 3rd or 4th ``clk``
                                       edge after edge 0, and a token accepted at that edge takes
                                       them
update to ``pending`` low              captures at edges 1 to 5 read ``pending`` 1 and from edge 6
                                       read 0; the next update is taken from edge 6
=====================================  =================================================================

New settings reach the core as one word and apply to the next group that opens after they
arrive, or at once when no group is open (specification, Settings and status).

Ring and core resets
~~~~~~~~~~~~~~~~~~~~

Each reset asserts at once from its pin and ends when its synchronizer releases, two edges of
its own clock after the pin rises. Edge 0 below is that second edge, and the first access is
allowed at edge 1. While the ring reset is asserted no operation is taken, and while the core
reset is asserted the core takes no settings and publishes no status.

Ring reset alone. The chain, the shadow and the ring-domain status copy return to their reset
values, so ``pending`` and ``core_reset`` clear, and no transfer starts until the next update
is taken. The core keeps its settings and keeps running. An update taken before the ring
reset has already reached the core, because the core takes it within four ``clk`` edges.
The core's status request that is up when the ring reset ends may carry a word taken
before the end, so the ring acknowledges it without a copy and takes the word of the next
request, which the core takes after that handshake.

================  ==========================================================================
edge after end    ring behaviour
================  ==========================================================================
1                 first access; a capture reads the default settings and all-zero status
1 and 2           a capture reads ``core_in_reset`` 0 even if the core reset is asserted
3                 ``core_in_reset`` is valid from here on
1 to 9            a capture reads the all-zero status, never a snapshot from before the end
10                a capture reads the core's status from here on
1 onwards         an update is taken (``pending`` is 0)
================  ==========================================================================

Core reset alone. The core's settings return to their defaults, its counters and the
malformed flag clear, and its status publication stops until the reset ends. The ring keeps
the last status it received, so a capture during the core reset returns that status with
``core_in_reset`` set. The core holds a restart flag from the reset until the ring has seen
it, so a reset pulse of any width is seen.

==============================================  ==============================================
event                                           timing
==============================================  ==============================================
``rst_n`` falls                                 captures from the 3rd ring edge after it read
                                                ``core_in_reset`` and ``pending`` 1, or from the
                                                4th if ``rst_n`` fell less than one ``clk``
                                                period before the 1st, and ``core_reset`` reads
                                                1 one ring edge after them; updates from then
                                                on are dropped
core reset ends                                 the ring sends its current shadow again without
                                                an update; captures from the 11th ring edge
                                                after the end read ``pending`` 0 and
                                                ``core_in_reset`` 0, and ``pending`` reads 0
                                                from the 16th when the reset hit a transfer
                                                that the core had not yet taken
core reset ends                                 captures from the 6th to 8th ring edge after
                                                the end on read the restarted counters; earlier
                                                ones read the last status from before the reset
==============================================  ==============================================

Tokens taken before the repeated settings arrive open their group with the default settings,
so a testbench that needs other settings in the first group after a core reset waits for
``pending`` 0 before it sends tokens. If the core reset hits a transfer in flight, the core
takes that transfer after the reset and then the repeat, both with the same shadow.

Both resets. Each side returns to its defaults, in any order and with any overlap, and the
handshakes settle without a ring operation. The core always holds either its defaults (from
its own reset until its next transfer) or the shadow as it stood when its last transfer
started. After the core reset the ring repeats its current shadow as soon as the core is
back, and a ring reset that comes first leaves nothing to repeat, because the shadow is then
the default that the core already holds. In particular:

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
both released together (power-up)           ``core_reset`` reads 1; captures at ring edges 3
                                            to 10 read ``pending`` 1 while the default shadow
                                            is sent once; updates at edges 1 and 2 are taken
                                            and delivered
core reset ends while the ring is still in  the core waits for the ring; the ring sees the
reset                                       restart flag from its edge 3 and proceeds as in
                                            the core reset alone
ring reset asserts after the core reset     the repeat is dropped with the shadow; the core
ended but before the repeat starts          keeps its defaults, which the shadow now holds
a second core reset before the ring has     the ring takes the two as one; the core still gets
seen the first one end                      the shadow after the later one
==========================================  ==================================================

Crossings. Six one-bit signals cross, each through a two-flop synchronizer (``henc_sync``) in
the receiving domain: the settings request and its acknowledge, the status request and its
acknowledge, and the core's restart flag and its echo. The 26-bit settings word and the
130-bit status word are held by their sender while their request is up and are sampled only
on the synchronized request. After a core reset the
core takes part in neither handshake until the ring has seen its restart flag rise and then
fall, so no stale request from before the reset is acted on.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``ring_rst_n`` the ring (``ring_clk`` domain). Each
asserts at once from its pin and ends when its two-flop synchronizer releases, two rising
edges of its own clock after the pin rises. The first access is allowed at the next edge, and
a testbench makes one there. The token port takes it only after the histogram clear below.
In ``scan_mode`` the pins act directly. No port takes a transfer while the logic behind it is
in reset: ``tok_ready`` and ``out_valid`` are gated by the synchronized core reset and fall as
soon as ``rst_n`` falls, and the ring takes no operation while the ring reset is asserted.

Core reset alone. ``rst_n`` is the core reset of the whole channel, so the match engine and
the stream consumer are reset with the block. The stream in progress is abandoned: words of
it already sent stay sent, no further word of it appears and it gets no ``out_last``. Every
counter and the malformed flag clear, the core's settings return to their defaults, and the
core then takes the ring's current shadow again (see Register ring, Ring and core resets). The first token
after the reset starts a new stream.

After every core reset, power-up included, HIST clears both histogram banks before any token
is counted. H0 and H1 are register files that hold random data at power-up and the old
counts after a reset, so they are written with zeros, one word a cycle in each bank. The
walk takes 80 edges: the first 8 shift zeros through both banks of distance and match
counters, and the next 72 write words 0 to 71 of H0 and H1 at once. ``tok_ready`` stays low
through the walk and two edges more, so no token is taken before the clear has ended. A
token offered from edge 1 waits on the port.

=======================  ===============================================  =========================
``clk`` edge after end   histogram clear                                  ``tok_ready``
=======================  ===============================================  =========================
during the reset         not started                                      0
1 to 8                   distance and match counters of both banks        0
                         shifted to zero
9 to 80                  H0 and H1 words 0 to 71 written with zeros       0
81, 82                   done                                             0
83                       done                                             1 with ``enable`` 1, and
                                                                          a token offered is taken
=======================  ===============================================  =========================

``out_valid`` is 0 during the reset and stays 0 until the new stream's first word. At the
specified clocks the ring's repeated settings (Register ring, Ring and core resets) reach the
core around edge 40 to 60, so the first group after a core reset normally opens with them,
and with ``enable`` 0 in the shadow ``tok_ready`` stays low after the clear.

Ring reset alone. The ring returns to its defaults as described in Register ring. The token
port and the output stream are not affected and the core keeps its settings, so the output
does not change.

Both resets. Each domain behaves as above, and the ring crossings settle in any order of the
two resets (Register ring, Ring and core resets).

Shared resources
----------------

Wherever two requests can meet on one memory, word or handshake, the outcome is fixed as
below. None of these orders is visible at the ports except through ``tok_ready`` timing, and the
output always equals the reference model's.

==========================  ==================================  ===========================================
resource                    requests that meet                  outcome
==========================  ==================================  ===========================================
token buffers T0, T1        ING writes group g + 2 into the     a group opens, with its settings copy, at
                            bank PACK reads group g from        the handshake of its first well-formed
                                                                token. ING writes it only into a bank that
                                                                PACK has released after the group's last
                                                                block; until then the opening token waits
                                                                and ``tok_ready`` falls. The two sides
                                                                never use one bank in the same cycle.
histogram word (H0, H1)     two tokens of the same word on      the second token takes the incremented word
                            consecutive cycles; the read of a   from the forwarding register, since a read of
                            word in the cycle it is written     a word written in the same cycle returns the
                                                                old word. Every token is counted exactly once.
histogram bank              counting of window w + 1 and the    the drain owns its bank from its first read to
                            drain of window w                   its last; tokens count in the other bank, and
                                                                ING starts no window while the next bank is
                                                                not drained and clear
prefix store ports (P0,     a window job of PFX (reads of slot  one job or request at a time; a waiting count
P1)                         j - 1 and of every run start,       request goes before a waiting window job.
                            writes of slot j to both copies)    Inside a job each word of slot j is written
                            and a count request of CB           after its run reads, and a stalled read is
                                                                issued again rather than held.
prefix slots                writes of group g + 1 and unread    a slot is held while a block of group g whose
                            block counts of group g             counts are unread ends at it or starts right
                                                                after it; PFX writes a slot of group g + 1
                                                                only when it is not held, and takes no window
                                                                of group g + 1 before group g's block list is
                                                                known. The window waits, then the histogram
                                                                double buffer, then ``tok_ready``.
code tables K0, K1          CB code words 0 to 142, HDR header  one owner at a time: CB claims a bank and
                            words from 143, PACK reads          writes the codes, HDR writes the header after
                                                                the last length beat, PACK reads the header
                                                                and then the codes and releases the bank.
                                                                Blocks alternate banks, so PACK reads one
                                                                bank while CB and HDR write the other. A claim
                                                                in the cycle of a release keeps the bank busy.
                                                                If both writers hit one bank in a cycle the CB
                                                                write is taken; the order above never lets
                                                                that happen.
distance code banks         CB writes bank b, PACK reads bank   same ownership as the K bank of the same
                            b of an earlier block               number
working store W             CB only                             private to CB; no other requester
settings transfer           ``ring_update`` while ``pending``   the update is dropped and the shadow is held
                            is 1
status transfer             ``ring_capture`` during a core      the last published status with
                            reset                               ``core_in_reset`` set; the capture never waits
ring operations             shift, capture and update on one    update, else capture, else shift
                            edge
settings in the core        new settings while a group is open  applied at the next group boundary, or at once
                                                                when no group is open; an open group keeps
                                                                the copy it took at its first well-formed
                                                                token
==========================  ==================================  ===========================================
