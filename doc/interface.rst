Interface
=========

This document gives what is seen at the ports and registers of the lane tile (``ppg_tile``) and the top
(``ppg_top``): port lists, packet and register formats, the lane's symbol stream, cycle timing, resets,
and the outcome wherever two requests meet on one resource. All timing is in cycles of the clock named.
Bits outside the fields given are ignored.

Symbol stream of a lane
-----------------------

Payload bits
~~~~~~~~~~~~

A lane draws its payload as a bit sequence ``b0, b1, b2, ...`` from one of three sources. Payload word
``k`` (200 bits) holds bits ``b[200k]`` to ``b[200k+199]``, bit ``j`` of the word being ``b[200k+j]``.

================ ==========================================================================
source           sequence
================ ==========================================================================
PRBS31           ``b[n] = b[n-28] xor b[n-31]``
PRBS13           ``b[n] = b[n-1] xor b[n-2] xor b[n-12] xor b[n-13]``
template         the template bit sequence (see `Template`_), from template word 0 on
================ ==========================================================================

The PRBS seed gives the bits that precede ``b0``: seed bit ``i`` is ``b[i-31]`` for PRBS31 and
``b[i-13]`` for PRBS13 (seed bits 12:0). A seed of zero gives an all-zero payload.

RS symbols and codewords
~~~~~~~~~~~~~~~~~~~~~~~~

Ten payload bits form one RS symbol over GF(2^10) with field polynomial ``x^10 + x^3 + 1``: symbol
``j`` of a word is bits ``10j+9:10j``, and bit ``m`` of a symbol is the coefficient of ``alpha^m``.
The code is RS(544,514) with generator ``g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^29)``, systematic.
A codeword sends its 514 message symbols ``m0`` to ``m513`` and then its 30 parity symbols ``p0`` to
``p29``, so that ``c(x) = sum m[i] x^(543-i) + sum p[j] x^(29-j)`` is a multiple of ``g(x)``.

Two codewords, A and B, form a pair of 1,088 symbols. The pair's 1,028 message symbols ``u0`` to ``u1027``
are taken in stream order and alternate between the codewords (``u[2i]`` is A's ``m[i]``, ``u[2i+1]`` is
B's ``m[i]``). The pair is sent as ``u0 ... u1027`` followed by ``pA0, pB0, pA1, pB1, ..., pA29, pB29``.
Pairs follow one another without a gap, and pair 0 starts the stream.

Markers
~~~~~~~

With markers enabled, pair ``p`` is a marker pair when ``p`` is a multiple of ``marker_interval``
(pair 0 is one). The first ``MARKER_SYMBOLS`` message symbols of a marker pair are the lane's marker
template, symbol 0 first, and the payload resumes after them. Other pairs carry 1,028 payload symbols.
No payload symbol is skipped or repeated around a marker. ``MARKER_SYMBOLS`` is a build parameter, a
multiple of 4 from 32 to 96 (the gearbox moves symbols in groups of four).

Output words and PAM4 mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output word ``w[k]`` is stream symbols ``20k`` to ``20k+19``, symbol ``j`` in bits ``10j+9:10j`` of a
200-bit word ``d``. Bits ``d[2s+1:2s]`` form PAM4 symbol ``s`` (0 to 99, 0 sent first) with value
``v = 2 d[2s+1] + d[2s]``. Gray mapping gives ``G = 0, 1, 3, 2`` for ``v = 0, 1, 2, 3``. The 1/(1+D)
precoder gives ``P[s] = (G[s] - P[s-1]) mod 4``, carrying ``P[99]`` into the next word. ``P`` starts at
0 at each lane start. ``serdes_data[2s+1:2s] = P[s]``.

Lane timing
-----------

Credits and advances
~~~~~~~~~~~~~~~~~~~~

A lane counts ``serdes_credit`` from the cycle after it receives a start tag. Counted credit ``c``
(``c = 0, 1, 2, ...``) in cycle ``t`` makes the SerDes take ``serdes_data`` in cycle ``t + 2``. The
words that the first five counted credits take are all zero (pipeline fill after a start, with the
precoder output at 0). Counted credit ``c`` for ``c >= 5`` takes ``w[c-5]``. A lane never sends a
repeated or idle word in a credited cycle after those five. Credit in other cycles is ignored, and
``serdes_data`` is then held.

Lane schedule
~~~~~~~~~~~~~

The order in which a lane forms its stream is fixed by the credit count alone. Each counted credit
performs one schedule step, which is one of these events:

========== ============================================================= ========
event      content                                                        symbols
========== ============================================================= ========
``E0``     last 20 parity symbols of the previous pair, then message      28
           symbols ``u0`` to ``u7`` of the next pair (in the first pair
           of a stream, ``u0`` to ``u7`` alone)                           (8)
``S1-S51`` message symbols ``u[8+20(k-1)]`` to ``u[27+20(k-1)]``          20
``P1, P2`` parity symbols ``pA0..pB9`` and ``pA10..pB19``                 20
``IDLE``   nothing                                                        0
========== ============================================================= ========

The merge keeps a residue of ``r`` symbols (``r = 0`` at start). Each step emits one output word. If
``r >= 20`` the step is ``IDLE`` and ``r`` falls by 20. Otherwise the step takes the next event in the
order ``E0, S1, ..., S51, P1, P2, E0, ...`` and ``r`` becomes ``r + size - 20``, except that the first
``E0`` of a stream emits no word and leaves ``r = 8``. So ``r`` is always one of 0, 4, ..., 24. Step
``c`` emits ``w[c-1]`` (step 1 emits ``w[0]``), which the SerDes takes with counted credit ``c + 4``. Pair
boundaries fall at word offsets 0, 8, 16, 4 and 12, repeating every 272 words.

Payload demand
~~~~~~~~~~~~~~

Each event needs a number of payload symbols: 8 for ``E0``, 20 for ``S1-S51``, 0 for the others, less
the marker symbols that it carries. The gearbox keeps a payload residue ``q`` (0 at start). A step
whose event needs ``n`` payload symbols takes a new payload word when ``q < n``, and ``q`` becomes
``q + 20 - n`` or ``q - n``. So at most one payload word is taken per counted credit, and ``q`` is a
multiple of 4 below 20. The step for counted credit ``c`` takes its payload word in the cycle after the
credit (the advance cycle). In template mode that word is read from the lane's template buffer.

Broadcast, start and buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A template word that a tile receives on ``bcast_data`` in cycle ``t`` can be taken by a step whose
advance cycle is ``t + 2`` or later. The tile's buffer holds four words. A start tag received in cycle
``t`` clears the lane (schedule, residues, encoders, precoder, buffer and output register) at the end of
cycle ``t + 1``, sets it running, and loads the active copies of the source, seed and marker settings.
If the start tag carries a template word, that word is the first in the cleared buffer. A word that finds
the buffer full is dropped and sets ``overrun``, unless a step frees an entry in the same cycle. A step that finds the buffer empty takes an all-zero word
and sets ``underrun``. After either flag the template content is lost until the next start, while
codewords, markers and precoding stay valid.

The top's pacer (see `Pacer`_) keeps every lane whose credit follows the programmed pattern, in any
phase, within this buffer. With the pattern of 17 credits in 18 cycles the readable level stays within
0 to 2 words for all 18 phases, with markers off and with markers every pair at 32, 64 or 96 symbols.

Latency
~~~~~~~

With a credit in every cycle, the first symbol of a template word reaches ``serdes_data`` seven to nine
cycles after the word is on the tile's ``bcast_data`` pins: seven through the registers, one more when
the merge residue pushes that symbol into the next output word, and nine when a word is taken at an
``E0`` step with ``r = 16`` and ``q = 4``, which happens with markers off only. Every tile sits behind the same number of registers, so the figure
is equal in all tiles. The testbench reports the largest value as ``bcast_latency_cycles``.

Tile ports
----------

=================== ===== ====== ===========================================================
port                dir   width  function
=================== ===== ====== ===========================================================
``clk_core``        in    1      core clock
``rst_core_n``      in    1      synchronous reset, active low, aligned in all tiles by the top
``tile_id``         in    3      placement number, tied at the top, static
``bcast_data``      in    208    broadcast stream: tag ``[207:200]``, payload ``[199:0]``
``tile_status``     out   8      lane status (see `Tile status`_)
``serdes_data``     out   200    100 precoded PAM4 symbols
``serdes_credit``   in    1      SerDes credit
``scan_en``         in    1      scan shift enable (0 in ``func``)
``test_mode``       in    1      test mode (0 in ``func``)
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
=================== ===== ====== ===========================================================

The tile registers ``rst_core_n`` once. A ``bcast_data`` slot is taken when ``rst_core_n`` is high in its
cycle, and the lane, its registers and ``serdes_data`` are cleared one cycle after the first edge that
samples ``rst_core_n`` low.

Broadcast tag
~~~~~~~~~~~~~

===== ============ ==============================================================
bit   name         meaning
===== ============ ==============================================================
207   valid        ``[199:0]`` carries a template word or a configuration packet
206   config       ``[199:0]`` is a configuration packet (with valid)
205   all          a configuration packet for every tile
204   tile ID [2]  target tile of a configuration packet when ``all`` is 0
203   tile ID [1]
202   tile ID [0]
201   start        start strobe; may come with a template word (valid, not config)
200   parity       odd parity: bits 207:200 have an odd number of ones
===== ============ ==============================================================

A tag with wrong parity is ignored as a whole and sets ``parity_error``. A tag of all zeros except the
parity bit is an idle slot. A configuration packet for another tile is ignored, and the tile ID bits of a
packet for all tiles are not read. The start bit acts on every tile, whatever tile the packet is for. On a
configuration packet for the tile, the start bit starts the lane and the packet is applied as well. With
``LANE_STOP`` the lane ends stopped.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Bits ``199:192`` of a configuration packet are the register address and bits ``191:0`` its data. A packet
takes effect in the tile two cycles after it is on ``bcast_data``.

=========== ================ ================================================================ ===========
address     register         data                                                             takes effect
=========== ================ ================================================================ ===========
0x00        ``LANE_MODE``    ``[1:0]`` source: 0 PRBS31, 1 PRBS13, 2 template                 next start
0x01        ``LANE_SEED``    ``[30:0]`` PRBS seed                                             next start
0x02        ``MARKER_CTRL``  ``[0]`` marker enable, ``[15:8]`` ``marker_interval`` (0 or 1:   next start
                             every pair)
0x03        ``FLAG_CLEAR``   any: clears the four sticky flags                                at once
0x04        ``LANE_STOP``    any: stops and clears the lane, output word zero                 at once
0x05        ``ERROR_INSERT`` symbol error insertion (see `Error insertion`_), release 1.1     at once
0x10-0x15   ``MARKER_DATA``  marker symbols ``16n`` to ``16n+15`` in ``[159:0]``, symbol      at once
                             ``16n+j`` in ``[10j+9:10j]``; symbols from ``MARKER_SYMBOLS`` on
                             are ignored
=========== ================ ================================================================ ===========

Any other address, or source value 3, sets ``config_error`` and changes nothing. Reset values are zero
(PRBS31, seed 0, markers off, interval 0, marker template zero). When a packet that writes ``LANE_MODE``,
``LANE_SEED`` or ``MARKER_CTRL`` carries the start bit, the start loads the value held before the packet,
and the packet's value waits for the next start. ``ERROR_INSERT`` differs here (see `Error insertion`_). A
marker symbol is read in the step that inserts it, so a ``MARKER_DATA`` write during streaming shows from
the next symbol that is read after it. The top sends ``MARKER_CTRL`` only to all tiles at once, since its
pacer models one schedule.

Error insertion
~~~~~~~~~~~~~~~

From release 1.1 a lane can corrupt a known number of RS symbols at known places, so that the chip's error
detector can be brought up against errors that it must find and correct. ``ERROR_INSERT`` arms the lane to
invert bit 0 of symbols ``P`` to ``P+K-1`` of each of the next ``N`` codewords of one encoder. The inversion
is made after the encoders and before Gray mapping, so the precoder carries it. After the receiver's 1+D
decoding and inverse Gray mapping, exactly those symbols differ from the clean codeword, in bit 0 alone.
Message, parity and marker symbols are treated alike. RS(544,514) corrects up to 15 symbols, so ``K`` of 15
is the largest correctable error. ``K`` of 16 is an uncorrectable one where the span is not cut at the
codeword's end (``P`` up to 528). The host writes the register with
``TILE_WRITE`` to one tile or to all tiles, and the top forwards it as it forwards every tile address.

=========== ========== ==========================================================================
bits        field      value
=========== ========== ==========================================================================
``[9:0]``   ``P``      first symbol, 0 to 543, in the codeword's order of transmission (``m0`` to
                       ``m513`` are 0 to 513, ``p0`` to ``p29`` are 514 to 543)
``[20:16]`` ``K``      number of consecutive symbols, 1 to 16
``[31:24]`` ``N``      number of codewords, 1 to 255; 0 disarms
``[32]``    encoder    0 codeword A, 1 codeword B
=========== ========== ==========================================================================

A write with ``N`` of 0 disarms, whatever the other fields hold. A write with ``N`` from 1 and ``P`` above
543 or ``K`` outside 1 to 16 sets ``config_error`` and changes nothing. Symbols past 543 are left alone,
so a span that reaches the end of a codeword is cut there.

Stream symbol ``s`` of a pair (0 to 1,087) is symbol ``floor(s / 2)`` of codeword A when ``s`` is even and
of codeword B when it is odd. Codeword symbols ``P`` to ``P+K-1`` are therefore every second stream symbol
from ``2P`` (A) or ``2P+1`` (B), over ``2K-1`` stream symbols, and 16 of them can touch three output
words. A symbol is compared with ``P`` and ``P+K-1`` by its index in its own codeword, so a word that
holds the end of one pair and the start of the next corrupts each codeword at its own positions.

The lane applies the inversion as its codeword merge forms each output word. Word ``w[k]`` is formed in
the advance cycle of counted credit ``k+3`` and is taken by the SerDes with counted credit ``k+5``. A
codeword begins in the word that holds its symbol 0, and the codewords A and B of a pair begin in the same
word. For a write received on ``bcast_data`` in cycle ``t``, the count starts with the first codeword of
the chosen encoder that begins in a word formed in cycle ``t+2`` or later. Each of the next ``N`` such
codewords is corrupted, and the lane is then disarmed. Until the first corrupted symbol the output is
that of a lane without error insertion, bit for bit. After it, ``serdes_data`` keeps the offset that the
precoder carries until the next start, while the decoded stream (1+D, inverse Gray) differs from the
clean one only in the corrupted symbols.

================================================ ==========================================================
case                                             outcome
================================================ ==========================================================
write while the lane is stopped                  the count starts with pair 0 of the next start
write while armed                                re-arms with the new fields and count, from the first
                                                 codeword that begins after the write takes effect
write during a codeword of the chosen encoder    that codeword is not counted; its symbols in words formed
                                                 from cycle ``t+2`` on are left alone, and those formed
                                                 before keep the inversion of the earlier setting
start tag while armed                            the remaining count is kept, and the count goes on from
                                                 pair 0 of the new stream; a start tag received in cycle
                                                 ``t`` clears the words formed in cycles ``t-1`` to
                                                 ``t+1`` before they leave the lane, and a codeword
                                                 that begins in the word of cycle ``t-1`` or ``t`` counts
                                                 as corrupted, while the word of cycle ``t+1`` counts
                                                 none
configuration packet with the start bit that     both apply: the new stream starts and the count starts
writes ``ERROR_INSERT``                          with its pair 0
``LANE_STOP`` or core reset                      disarms
================================================ ==========================================================

Pair 0 of a new stream is corrupted for certain when ``ERROR_INSERT`` is written while the lane is
stopped or in the packet that carries the start. From the host, a ``TILE_WRITE`` while the lanes stream
reaches the tiles at a time known only to within its response, so the first corrupted codeword is then
known only to within one pair. The same holds for the end-time bound below, counted from the
response.

``tile_status`` does not show whether a lane is armed. With the stream running from the write on, an
insertion of ``N`` codewords has left the lane, and the decoded stream is clean again, once ``55(N+1)+5``
counted credits have been taken after the write takes effect (after the start, for a write while stopped). The
last corrupted word is on ``serdes_data`` two cycles after its credit. With 17 credits in 18 cycles this
is at most ``ceil(18 (55(N+1)+5) / 17) + 2`` cycles. The bound allows up to 55 output words before the
first counted codeword begins and 54.4 words for each codeword pair.

Marker symbols are message symbols ``u0`` to ``u[MARKER_SYMBOLS-1]`` of a marker pair, which are symbols
0 to ``MARKER_SYMBOLS/2 - 1`` of codewords A and B (0 to 15 in this build). A span over them corrupts the markers, and a receiver that
aligns to the markers can then lose its alignment.

Tile status
~~~~~~~~~~~

======= ================ ========================================================
bit     name             meaning
======= ================ ========================================================
0       running          lane started and not stopped
1       underrun         sticky: a step found the template buffer empty
2       overrun          sticky: a template word found the buffer full
3       parity_error     sticky: a broadcast tag with wrong parity
4       config_error     sticky: unknown address or source value
6:5     source           active source
7       marker_enable    active marker enable
======= ================ ========================================================

Sticky flags are cleared by reset, by a start and by ``FLAG_CLEAR``. A flag event in the cycle of a
``FLAG_CLEAR`` sets the flag. A start clears the flags after the packet that carries it is applied, so
that packet's ``config_error`` is not kept. After ``LANE_STOP`` bits 7:5 keep the settings of the last
start. ``tile_status`` is registered. In PRBS mode the buffer still stores words, but nothing is read or
flagged.

Top ports
---------

======================================= ===== ====== ====================================================
port                                    dir   width  function
======================================= ===== ====== ====================================================
``clk_core``                            in    1      core clock, 1.125 GHz
``clk_host``                            in    1      host clock, 500 MHz, asynchronous to ``clk_core``
``rst_core_n``                          in    1      core reset, asynchronous assertion, active low
``rst_host_n``                          in    1      host reset, asynchronous assertion, active low
``host_in_valid``                       in    1      request word valid
``host_in_last``                        in    1      last word of a request packet
``host_in_data``                        in    64     request word
``host_in_ready``                       out   1      request word accepted when valid and ready
``host_out_valid``                      out   1      response word valid
``host_out_last``                       out   1      last word of a response packet
``host_out_data``                       out   64     response word
``host_out_ready``                      in    1      response word taken when valid and ready
``serdes_data_0`` to ``serdes_data_7``  out   200    lane outputs
``serdes_credit_0`` to ``_7``           in    1      lane credits
``scan_en``, ``test_mode``              in    1      scan controls (0 in ``func``)
``scan_in``, ``scan_out``               in,   36     scan chains: ``4t+c`` is tile ``t``'s chain ``c``,
                                        out          32 to 34 the top's ``clk_core`` flops, 35 its
                                                     ``clk_host`` flops
======================================= ===== ====== ====================================================

The host port follows the usual valid/ready rules on ``clk_host``: a word moves in a cycle in which valid
and ready are both high, valid never waits for ready, and data and last are held while valid waits.

Host packets
------------

A request is a header word followed by data words, the last word marked by ``host_in_last``. Every request
gets one response packet.

========== ===================== ======= =============================================================
opcode     request               words   header fields and data
========== ===================== ======= =============================================================
0x01       ``TEMPLATE_WRITE``    5       ``[7:0]`` line; data word ``n`` is line bits ``64n+63:64n``
0x02       ``TILE_WRITE``        4       ``[15:8]`` address, ``[18:16]`` tile, ``[19]`` all tiles;
                                         data word ``n`` is packet data bits ``64n+63:64n``
0x03       ``GLOBAL_WRITE``      2       ``[15:8]`` address; the data word holds the value
0x04       ``START``             1       starts (or restarts) every lane
0x05       ``STOP``              1       stops every lane
0x06       ``STATUS_READ``       1       returns the status of the top and of every tile
========== ===================== ======= =============================================================

The opcode is in header bits ``[63:56]``. A response header holds the opcode in ``[63:56]`` and a result
code in ``[55:48]``. ``STATUS_READ`` answers with two words: the header with the top status in ``[7:0]``,
then a word holding ``tile_status`` of tile ``t`` in bits ``8t+7:8t``. Other requests get the header alone.

====== ================ ==========================================================================
code   name             meaning
====== ================ ==========================================================================
0x00   ``OK``
0x01   ``BAD_OPCODE``   unknown opcode; the request is discarded through its last word
0x02   ``BAD_LENGTH``   last came early or late; the request is discarded through its last word
0x03   ``BAD_ARGUMENT`` unknown global address, a ``PACE_SKIP`` of 1, or ``MARKER_CTRL`` (0x02) in a
                        ``TILE_WRITE`` for one tile; nothing changes
0xFF   ``RESET_CUT``    closes a response cut by a core reset (opcode field 0xFF)
====== ================ ==========================================================================

Global registers
~~~~~~~~~~~~~~~~

========= ===================== ==================================================== ============
address   register              value                                                reset value
========= ===================== ==================================================== ============
0x00      ``TEMPLATE_LENGTH``   ``[7:0]`` number of lines ``L`` minus 1              0 (one line)
0x01      ``PACE_SKIP``         ``[5:0]``: 0 a credit every cycle, ``N`` (2 to 63)   18
                                one cycle in ``N`` without credit
========= ===================== ==================================================== ============

Both take effect at the next start. A ``TILE_WRITE`` of ``MARKER_CTRL`` to all tiles also sets the pacer's
copy, so that the pacer and the lanes load one setting at the same start.

Top status
~~~~~~~~~~

===== ================== ======================================================
bit   name               meaning
===== ================== ======================================================
0     running            set by ``START``, cleared by ``STOP`` and by a core
                         reset, and left as it is by a ``TILE_WRITE`` of
                         ``LANE_STOP``
1     request_error      sticky: a request answered with an error code
7:2                      zero
===== ================== ======================================================

``RESET_CUT`` answers do not set ``request_error``. It is cleared by a reset of either domain and by a
``STATUS_READ`` (after it is reported).

Template
--------

The template is ``L`` lines of 256 bits (``L`` from 1 to 256) held in two SRAMs, SRAM 0 holding bits 127:0
of a line. Its bit sequence is line 0 bit 0 first, through line ``L-1`` bit 255, repeated without a gap.
Template word ``k`` is sequence bits ``200k`` to ``200k+199``. At each start the sequence restarts at
line 0 bit 0.

A ``TEMPLATE_WRITE`` never stalls the stream: the reader needs at most 25 SRAM cycles in 32, and writes
take the free ones. The reader fetches up to two lines ahead of the word being issued. The response is
sent once the line is written and no copy of the old line is left in the reader, so every template word
issued after the response carries the new line. Words issued between the request and the response may
carry the old or the new line. Lines keep their content through resets.

Template write response time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response of a ``TEMPLATE_WRITE`` is valid on the host port at most 3 ``clk_host`` cycles plus
``11 + m`` ``clk_core`` cycles after the later of two ``clk_host`` edges: the edge that accepts the
request's last word, and the edge that takes the last word of the previous response. ``m`` is the
longest run of ``clk_core`` cycles in which the pacer's reference lane makes ten steps, which is 10 with
a credit in every cycle (``PACE_SKIP`` 0) and ``10 + ceil(10 / (PACE_SKIP - 1))`` otherwise.

The wait comes from the copies of the old line in the reader. The reader holds at most three lines,
counting a read in flight, and four template words (800 bits) use up all three. The write waits for a
free SRAM cycle for at most four cycles, because the reader reads a line only when the words it issues
cross into the next one, and five words (1,000 bits) cross at most four line boundaries. With
``MARKER_SYMBOLS`` 32, any ten consecutive steps of the reference lane take at least four words. The
steps that take none are ``P1``, ``P2``, ``IDLE``, an ``E0`` that the payload residue covers, and ``E0``
and ``S1`` of a marker pair. A larger ``MARKER_SYMBOLS`` adds steps without a word, and ``m`` must then
be derived again.

============================================================================ ============= ============
part                                                                         ``clk_core``  ``clk_host``
============================================================================ ============= ============
last word across the receive FIFO into its output register                   3
word taken by the decoder, request executed                                  2
write waits for a free SRAM cycle                                            at most 4
line written, old copies issued (four words in ten steps), stale flag clears at most m + 1
response written into the response FIFO                                      1
response across the response FIFO onto the port                                            3
total                                                                        11 + m        3
============================================================================ ============= ============

The bound is 24.7 ns with a credit in every cycle (``m`` = 10), 25.6 ns at ``PACE_SKIP`` 18 (``m`` = 11)
and 33.6 ns at ``PACE_SKIP`` 2 (``m`` = 20). A write to a line that is not in the reader, or written while
the lanes are stopped, does not wait for copies and is answered within 3 ``clk_host`` cycles plus 12
``clk_core`` cycles (16.7 ns).

Pacer
-----

The pacer issues a template word in each cycle in which a reference lane, running the lane schedule under
the programmed credit pattern with the active marker settings, takes a payload word. Counted in cycles of
the tiles' ``bcast_data`` pins, with the start tag on the pins in cycle 0, the reference lane has a credit
in every cycle except those in which the cycle number modulo ``PACE_SKIP`` equals ``PACE_SKIP - 1``, and
its step ``n`` falls in the cycle of its ``n``-th credit (step 0 in cycle 0). A word taken by a reference
step is on the pins in that step's cycle, so the start tag carries template word 0 exactly when step 0
takes a word (with markers on it does not). From the pacer's decision to a tile's ``bcast_data`` pins
there are two registers (the issue register and the hub register), and every tile receives each word in
the same cycle.

Configuration packets and start and stop use the broadcast slots that the pacer leaves free. Template
words come first, then start, then stop, then configuration packets. ``STOP`` is sent as a ``LANE_STOP``
packet to all tiles, and the pacer issues no word after it. ``START``, ``STOP`` and ``TILE_WRITE`` are
answered eight cycles after their tag or packet is issued, when its effect shows in the tile status that
the top collects, so a ``STATUS_READ`` that follows a response reflects the request. The pacer loads its ``MARKER_CTRL`` copy when the
packet to all tiles is issued. In PRBS mode a lane ignores template words, which the pacer issues
whatever the lanes' sources are. With markers on, every pair leaves at least two free slots, so configuration packets
pass also under the power virus.

Outcomes where requests meet
----------------------------

=========================================== ==================================================================
case                                        outcome
=========================================== ==================================================================
``START`` while running                     restarts every lane: a new start tag, the template from line 0,
                                            seeds and settings loaded afresh
``STOP`` while ``running`` is clear         answered ``OK``, no effect: no ``LANE_STOP`` packet is sent,
                                            so error insertion (release 1.1) stays armed
configuration during streaming              ``LANE_MODE``, ``LANE_SEED``, ``MARKER_CTRL`` and the global
                                            registers take effect at the next start; ``MARKER_DATA`` at once
``TEMPLATE_WRITE`` to a streamed line       as in `Template`_
template read and write in one cycle        the read has the SRAM, the write waits for a free cycle
template word and packet in one slot        the template word goes first
two requests                                handled in arrival order, one at a time
=========================================== ==================================================================

Resets
------

Both resets are asserted asynchronously and released through synchronizers. Inside each clock domain
the assertion is also made synchronous by two further stages, so that no flop sees a reset edge inside
its setup window.

=============================== ========================= ========================================================
reset                           asserted by               clears
=============================== ========================= ========================================================
core                            ``rst_core_n``            tiles, pacer, template reader, registers, status
link, core side                 either reset              receive FIFO read side, response FIFO write side,
                                                          command parser with any partial line
link, host side                 either reset              receive FIFO write side, response FIFO read side
host framing                    ``rst_host_n``            host-side packet state: open request, open response
=============================== ========================= ========================================================

A reset of either domain stops both sides of both crossing FIFOs before their pointers are cleared:
``host_in_ready`` and ``host_out_valid`` fall on the second or third ``clk_host`` edge after assertion (the
third if the first synchronizer stage resolves late), and the pointers are cleared on the fourth or fifth
``clk_host`` edge and the eighth or ninth ``clk_core`` edge, when neither side can still move a pointer.
``host_in_ready`` rises again only when both domains have left reset.

After a reset of ``clk_core`` alone, the host side still knows whether a request or response was open and
how many requests are unanswered. An open request is discarded through its last word (the words are
accepted and dropped), and the next word is taken as a header. An open response is closed by one word with
``host_out_last`` set, opcode 0xFF and code ``RESET_CUT``. Every other request whose last word was
accepted before the reset, or that was cut and discarded, and that has no complete response yet, is
answered by one such word, in request order and ahead of any response to a later request. Words accepted
before ``host_in_ready`` falls count as accepted before the reset. The word for a discarded request
follows once its last word is accepted. So every request still gets exactly one response. A
``TEMPLATE_WRITE`` answered ``RESET_CUT`` leaves its line either as it was or fully written. At most 15
requests can be unanswered in normal operation (receive FIFO and register, command decoder, response FIFO
and register). ``host_in_ready`` stays low while 16 are unanswered, which can only happen when core resets
repeat while ``host_out_ready`` is held low. After a reset of ``clk_host`` the host port starts afresh at
a packet boundary. A core reset stops all lanes. The tiles receive their reset from the top through the
same number of registers, so they leave reset in the same cycle.

Each reset must be asserted for at least 16 ns with both clocks running. The longest chain is the host
side's pointer clear on the fifth ``clk_host`` edge after assertion (10 ns), and the core side's clear on
its ninth edge (8 ns). The 16 ns also let a reset that arrives while the other domain's release is still
in its synchronizers reach both sides. The first request after a reset may follow in the first
cycle in which ``host_in_ready`` is high.
