Specification
=============

Organdy-PPG is the pattern generator of an eight-lane 1.6T BERT ASIC in ASAP7. Each of eight lane tiles
produces an RS(544,514)-encoded, Gray-mapped and 1/(1+D) precoded PAM4 stream of 100 symbols per cycle
for its SerDes lane, from a PRBS13 or PRBS31 payload with a per-lane seed or from a user template. The
top holds the 64-bit host packet port, the template in two SRAMs, and a 208-bit broadcast stream that
carries template words and configuration packets to every tile. What is seen at the ports and registers
(symbol stream, lane timing, packets, registers, resets) is given in the Interface document.

Levels, clocks, modes and resets
--------------------------------

============== ================ =====================================================================
item           name             definition
============== ================ =====================================================================
tile level     ``ppg_tile``     hardened once, placed eight times as ``u_tile_0`` to ``u_tile_7``,
                                all in orientation R0
top level      ``ppg_top``      the eight tiles, two SRAMs, host port, broadcast and pacer
core clock     ``clk_core``     888.9 ps (1.125 GHz), tiles and top
host clock     ``clk_host``     2.0 ns (500 MHz), top only, asynchronous to ``clk_core``
function mode  ``func``         ``scan_en`` = 0, ``test_mode`` = 0
shift mode     ``shift``        ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns (100 MHz)
resets         ``rst_core_n``,  top inputs, asserted asynchronously, active low
               ``rst_host_n``
============== ================ =====================================================================

Timing is closed at SS (0.63 V, 100 C) with 5% derates, early and late, and hold is also closed at FF.
The setup uncertainty is 27 ps and the hold uncertainty 8 ps. At most 32% of the cells of each level
are SLVT.

The chip's IEEE 1149.1 test port holds ``test_mode`` and ``scan_en`` static in each mode, so both
modes are timed with these pins as constants. The generator carries no TAP.

Each reset is asserted asynchronously and released through a reset synchronizer (``ppg_reset_sync``)
in its own domain. Two plain flop stages follow each synchronizer, so that assertion also reaches the
logic synchronously and no flop sees a reset edge inside its setup window. Behind them all logic uses
synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Only the reset
synchronizers use reset flops. Each reset is also brought into the other domain through a reset
synchronizer of its own. The tiles receive ``rst_core_n`` from the top through the same number of
registers, so that all tiles leave reset in the same cycle. Host-side packet state is reset by
``rst_host_n`` alone, so that a core reset in the middle of a request or response leaves the host
side able to find the next packet boundary. The outcome of each reset, and the minimum length of
16 ns, are given in the Interface document's Resets section.

Every clock gate's enable is its own enable OR the synchronous reset of its domain. Reset therefore
reaches every gated flop whatever the credit does.

Throughput
----------

A lane emits 20 RS symbols (200 bits) in every credited cycle and never sends an idle word in one.

================================================== ==================
quantity                                           value
================================================== ==================
bits per credited cycle                            20 x 10 = 200
capacity at 1.125 GHz                              200 x 1.125 = 225 Gb/s
line rate at 17 credits in 18 cycles               225 x 17 / 18 = 212.5 Gb/s
================================================== ==================

Tile pipeline
-------------

All tile stages run on ``clk_core``. Ingress and configuration decode run every cycle. The stages from
the payload source to the output register advance only in the cycle after a credit (``advance`` is the
registered ``serdes_credit``), through clock gates. The buffer read and the source step also wait for
the gearbox's demand, since no payload is taken during parity and marker symbols.

===== ========================== ========================================================================
stage unit                       work
===== ========================== ========================================================================
I     ``ppg_bcast_rx``           registers the 208-bit broadcast and checks the tag parity
C     ``ppg_tile_config``        decodes configuration packets for this tile's ``tile_id`` or for all
                                 tiles, holds the registers, their active copies and the marker template
B     ``ppg_template_buffer``    four-word buffer of 200-bit template words, written from stage I and
                                 read on advance and payload demand
S     ``ppg_payload_source``     PRBS13 or PRBS31, 200 bits per step from the lane's seed, or the
                                 template word
G     ``ppg_message_gearbox``    splits the stream into codeword-aligned message words for encoder A
                                 (even symbols) and B (odd symbols), and inserts the marker symbols
E     ``ppg_rs_encoder`` (two)   30-symbol parity state over GF(2^10), ten message symbols per step
M     ``ppg_codeword_merge``     packs message and parity symbols of consecutive codewords back to back,
                                 20 symbols per cycle, A and B interleaved
M     ``ppg_error_insert``       release 1.1: holds ``ERROR_INSERT``, tracks the pair position of the word
                                 that the merge forms and the codeword count, and gives the merge a mask
                                 that inverts bit 0 of the chosen symbols
P     ``ppg_pam4_map``           Gray mapping and 1/(1+D) mod-4 precoding of 100 PAM4 symbols
O     ``ppg_tx_out``             output register along the south edge
===== ========================== ========================================================================

From ``bcast_data`` to ``serdes_data`` the stream passes seven register ranks: I, B, S, G, M, P and O.
The encoder state registers sit beside this path. The merge takes message symbols straight from the
gearbox register and parity straight from the encoder state, which holds through the parity and idle
steps and is still the parity in the step that starts the next pair.

The encoder's next state is the shifted state XOR a 300 x 100 GF(2) product of the feedback (the top
ten state symbols XOR the message word). The matrix has 14,676 ones, so each product bit is a tree of
about 50 inputs and each feedback bit drives 129 to 163 trees. This loop closes in one cycle and cannot
be pipelined. Each encoder applies one product, to the feedback only, because a separate message term
computed a stage ahead would double the XOR count. The product is written in the RTL as shared XOR2
subexpressions, generated by a script of the project under a depth bound of 7 to 9 levels. The bound
is chosen from the loop budget below.

In every ``marker_interval``-th codeword pair the first ``MARKER_SYMBOLS`` message symbols are the
lane's marker template, held in flops. ``MARKER_SYMBOLS`` is a build parameter, a multiple of four from
32 to 96, planned at 64. It is set after the first synthesis to bring the tile nearest its estimate of
27,000 cells, since the marker template moves the tile's size more than any other parameter.

Cycle budget at SS
~~~~~~~~~~~~~~~~~~

The flop figures below are read from the SS tables of the kit at 40 ps clock and data slew and a load of
about 3 fF. Every register is a scan flop (SDFHx1), which costs about 18 ps over the plain flop
(DFFHQNx1), mostly in setup. The 5% late derate is applied to clock-to-output and logic. The derate on
clock branches that two flops do not share comes off the figure below as well.

=================================================== ==========
item                                                ps
=================================================== ==========
``clk_core`` period                                 888.9
setup uncertainty                                   -27.0
scan flop setup                                     about -33
remaining, divided by 1.05 for the late derate      about 789
scan flop clock to output                           about -104
logic and wire in one stage                         about 685
=================================================== ==========

An XOR2 at SS with a 40 ps input slew and about 3 fF of load takes about 71 ps as RVT (XOR2xp5) and
about 54 ps as LVT. One stage therefore holds about nine RVT or twelve LVT XOR2 levels.

===== =================================================================== =====================
stage longest path                                                        levels
===== =================================================================== =====================
I     pin to register, inside the input budget of 400 ps                  port buffer and wire
C     tag parity (8 bits), address and ``tile_id`` compare, write         about 6
      enables to the clock gates of the registers and marker flops
B     pointer decode and 4-to-1 read multiplexer of 200 bits              about 3
S     PRBS step: each of the 200 output bits and 31 next-state bits is a  about 7, plus fan-out
      sum of at most 31 state bits (5 XOR2 levels), then the 3-to-1
      source multiplexer
G     5-position shift of the payload residue, marker multiplexer,        about 5
      demand decode to the buffer read and the source's clock gate
E     the encoder loop (below)                                            11 to 13, plus fan-out
M     7-position merge multiplexer, parity or message select              about 4
P     Gray mapping and the first four levels of the mod-4 prefix          about 9
      (Sklansky), within groups of 16 PAM4 symbols
O     last three prefix levels, subtraction of the carried symbol and     about 9
      the sign, then the register at the pins
===== =================================================================== =====================

The encoder loop runs from a state flop through the first-step gating (the state reads as zero in a
codeword's first step), the XOR with the message word, the fan-out of each feedback bit, the product,
the XOR with the shifted state and the clear gating, back to the state flop. The product is generated
at depth 7 (4,933 XOR2, of which 1,375 are shared terms). The first synthesis of one encoder alone
(RVT, SS, no wires) gave a loop of 681.6 ps against the plan's 640 ps, with 152 ps of slack, so the
encoders need no faster threshold voltage before placement. The loop's slack at placement is recorded
in runs/.

The precoder is split so that only the carried symbol closes a loop. With ``v`` the 2-bit value of
PAM4 symbol ``s``, the Gray value is ``G = (v1, v1 xor v0)``. Defining ``H[s] = G[s]`` for even and
``-G[s] mod 4`` for odd ``s``, which is ``(v0, v1 xor v0)``, the output is::

    S[s] = H[0] + H[1] + ... + H[s]            (mod 4, feed-forward)
    P[s] = (-1)^s (S[s] - c)                   (mod 4, c the carried symbol)

The mapping with the sign costs one XOR2 level. Each level of the mod-4 prefix takes two gate levels
for the high bit, so the seven levels of a Sklansky prefix over 100 symbols come to about 14. In one
stage they arrived 422 ps late at a trial placement. The prefix is therefore cut after its fourth level:
the P register holds the sums within groups of 16 symbols, and the last three levels run ahead of the
output register with the carried symbol, which is ``serdes_data[199:198]``. The loop itself is the
subtraction and sign of ``c`` for each of the 100 symbols, about 3 levels plus the fan-out of ``c``.

Error insertion (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Error insertion was added after release 1.0 was signed off, as a functional ECO of the routed tile, so it
is built to change as few release-1.0 registers as it can. The inversion is applied on the D side of the
merge register. Only bit 0 of each of the 20 symbols can change, so 20 merge flops get an XOR gate and
the P and O stages are untouched. The precoder then carries the inversion as it carries any symbol.

``ppg_error_insert`` counts the merge's words from the start. After a clear the merge forms three fill
words, and then ``w[0]``, ``w[1]`` and so on, one for each advance. Every word starts at a multiple of
four symbols of the 1,088-symbol pair, so the word's position is held as ``quarter`` (0 to 271), which
grows by 5 for each word and wraps at 272. Because the position is even, the word's even symbols belong
to codeword A and its odd symbols to B, and symbol ``2m + e`` of the word is symbol ``2 quarter + m`` of
its codeword. From position 544 on a symbol belongs to the next pair's codeword, at index
``2 quarter + m - 544``. A codeword begins in a word when ``quarter`` is 0 (at symbol 0) or ``2 quarter``
is at least 536 (at symbol ``544 - 2 quarter``). Each of the ten symbols of the chosen encoder is then
compared, by its index in its own codeword, with ``P`` and with ``P+K-1``, which is stored at the write.
Which codeword a symbol belongs to decides its flag:

======================================================= ==============================================
symbol                                                  corrupted when
======================================================= ==============================================
of the codeword under way (no begin, or ahead of it)    ``selected`` is set
of a codeword that begins in this word                  the remaining count is not zero
======================================================= ==============================================

At each begin word ``selected`` is loaded with "remaining count not zero", and the count falls by one
if it was. A write loads the count and clears ``selected``, a clear (start, stop or reset) clears
``selected``, and a stop or reset also clears the count.

The module has two clock gates of its own: one for the register (written by a packet, or reset) and one
for the position and count (advance, clear, write, stop or reset). Reset reaches both, so that the lane
leaves reset disarmed whatever the credit does.

The mask is held in 20 flops of its own, on the position and count gate, so that only an XOR stands
between it and the merge flops. Each time the gate opens they take the mask of the word that the next
advance will form, computed from the next values of ``quarter``, the count, ``selected`` and the
register. A write therefore still acts on the word formed two cycles after its packet. The mask's own
path runs from the position and count flops through their next state, the index adder and wrap, two
10-bit compares and the flag select, about 15 levels inside the module. In the ECO's first pass the
mask was computed in the merge's cycle, and that path missed setup by 43.9 ps (runs/).

Clock gates
~~~~~~~~~~~

The datapath clock gates take their enable from the ``advance`` register, AND the demand for stages B
and S. A clock gate sits higher in the tree than the flops it drives, so its enable must arrive earlier
than a flop's data by the delay of the gated branch. The ``advance`` register is duplicated where its
fan-out to the gates needs it.

Top units
---------

============================ ============================================================================
unit                         work
============================ ============================================================================
``ppg_host_rx``              65-bit (data, last) asynchronous FIFO from ``clk_host`` to ``clk_core``,
                             Gray pointers, ``ppg_sync`` synchronizers
``ppg_host_tx``              response FIFO from ``clk_core`` to ``clk_host``
``ppg_command``              packet decoder: template writes, tile configuration, pacer, start and stop,
                             status reads
``ppg_template_store``       two ``fakeram_256x128`` behind ``ppg_sram_256x128`` wrappers, read as one
                             256-bit line (SRAM 0 holds bits 127:0)
``ppg_template_reader``      reads lines 0 to L-1 in a loop, with a 256-to-200-bit gearbox that gives
                             one template word a cycle
``ppg_bcast_issue``          pacer, merges template words and configuration packets, adds the tag,
                             issues the start strobe
``ppg_bcast_hub`` (two)      one pipeline register per half row, each driving four tiles
``ppg_status``               collects ``tile_status`` through the hubs and answers status reads
============================ ============================================================================

The pacer steps a reference copy of the lane schedule under the programmed credit pattern and issues a
template word in each cycle in which that reference lane takes one, as given in the Interface document.
The tiles and the pacer load the marker settings, source, seed, template length and pace into active
registers only at the start strobe. A write during streaming therefore takes effect at the next start,
and every lane and the pacer always follow one schedule.

Memories and wrappers
---------------------

The two SRAMs are the kit's ``fakeram_256x128`` (16.72 x 84 um, all pins on the west edge on M4). Its
only timing view is typical, so SRAM paths are timed with the 10% derate for such instances and their
slack is an estimate. Its power is taken as 5 mW per SRAM, an estimate from the abstract model.

================================ ==================================================================
wrapper                          contents
================================ ==================================================================
``ppg_sram_256x128``             one ``fakeram_256x128``
``ppg_clock_gate``               ``ICGx1``, its test enable on ``scan_en``
``ppg_sync``                     synchronizer for a Gray pointer bit or a level
``ppg_reset_sync``               reset synchronizer, asserted asynchronously, released synchronously
================================ ==================================================================

Derivations
-----------

Codeword pairs and boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair of codewords A and B is 2 x 544 = 1,088 symbols, which is 1,088 / 20 = 54.4 output words. Each
pair adds 8 symbols to the merge residue beyond whole words, so pair boundaries fall at word offsets
0, 8, 16, 24 - 20 = 4 and 12, and the pattern repeats after 5 pairs, which is 5 x 54.4 = 272 words
(272 credited cycles).

The pair's 1,028 message symbols are 8 in the first event and 51 x 20 = 1,020 in the rest. Each encoder
takes alternate symbols, 514 per codeword. Since 514 = 51 x 10 + 4, the encoder runs 52 steps of ten
symbols per codeword, and the first step carries six leading zeros and four message symbols. Leading
zeros do not change the parity of a systematic code.

Residues and ``MARKER_SYMBOLS``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge residue starts at 8 after the first event and grows by 8 at each pair boundary. A step with
a residue of 20 or more emits a word from the residue alone, so the residue before a boundary is at
most 16 and after it at most 24. It takes the values 0, 4, ..., 24, which gives the merge multiplexer
seven positions.

The gearbox's payload residue stays below 20, because a new payload word is taken only when the residue
is below the step's need. The needs are 8 or 20 symbols less the marker symbols in the step, and all of
them are multiples of four when ``MARKER_SYMBOLS`` is. The residue then takes only the values 0, 4, 8,
12 and 16, and the gearbox shifts by five positions instead of twenty. This is why ``MARKER_SYMBOLS``
is a multiple of four.

Template rate
~~~~~~~~~~~~~

With a marker pair every ``k`` pairs, a lane takes 1,028 x k - ``MARKER_SYMBOLS`` payload symbols in
1,088 x k / 20 credited cycles, which is (1,028 x k - ``MARKER_SYMBOLS``) / (1,088 x k) template words
per credited cycle.

=============================== ===================== =====================
markers                         ``MARKER_SYMBOLS``    words per credit
=============================== ===================== =====================
off                                                   1,028 / 1,088 = 0.945
every pair (k = 1)              32                    996 / 1,088 = 0.915
every pair (k = 1)              64                    964 / 1,088 = 0.886
every pair (k = 1)              96                    932 / 1,088 = 0.857
=============================== ===================== =====================

No lane takes more than one template word per cycle. The reader must therefore supply at most
200 bits a cycle from 256-bit lines, which is 200 / 256 = 25 reads in 32 cycles. At least 7 SRAM
cycles in 32 remain for host writes, so a write never stalls the stream.

Template buffer
~~~~~~~~~~~~~~~

A template word issued by the pacer in cycle ``n`` passes the issue and hub registers and stages I and B,
and becomes readable by a lane step whose advance cycle is ``n + 4``. A lane counts its credits from
three cycles after the start tag is issued, so a lane with the pacer's credit pattern reads each word
in the first cycle in which it is readable. A lane with 17 credits in 18 cycles in any other phase
misses its credit no later than the reference lane does, and never more than one step behind it. At a
read, the reference lane has then taken at most two words that the lane has not, so the readable level
stays within 0 to 2 words for all 18 phases and never falls below the word being read. Four words hold
those two, the word written in the same cycle, and one more.

Latency
~~~~~~~

With a credit in every cycle, a template word on ``bcast_data`` in cycle ``t`` is registered by stage I
in cycle ``t`` and written into the buffer in cycle ``t + 1``. A step with advance cycle ``t + 2`` takes
it into stage S. Its first symbol then passes G, E and M and is loaded into the output register in
cycle ``t + 6``, so it is on ``serdes_data`` in cycle ``t + 7``. Where the merge residue pushes that
symbol into the next word, it appears one cycle later, in cycle ``t + 8``, and a word taken at an ``E0``
step with ``r = 16`` and ``q = 4`` (markers off only) appears in cycle ``t + 9``. Every tile sits behind
the same number of registers, so the latency of 7 to 9 cycles is equal in all tiles and within the budget
of 10.

Floorplan
---------

Tile
~~~~

The tile is an L of about 100 x 100 um, with the south-east notch a third of its width and height,
given to OpenROAD as a rectilinear die and core. The notch holds the lane's SerDes TX control block. If
the flow or the sign-off cannot carry the rectilinear outline, a rectangle with the notch blocked for
placement and for routing on M1 to M6 is used instead, and the hand-off LEF shows the notch. The tile
routes on M1 to M6.

The L covers 8/9 of its bounding square. For a cell area ``A`` at 52% utilization the side is
``a = sqrt(9 A / (8 x 0.52))``. The estimated cell area of about 4,600 um2 gives ``a`` near 100 um and a
notch of about 33 um. The outline is set from the cell area of the first synthesis.

Utilization is measured at placement, after timing repair and detailed placement and before the
clock tree, as the area of the standard cells and taps over the area of the L's rows, which cover its
core exactly. Taps count because the growth from synthesis to placement that sized the outline
includes them, and fill and decap cells do not count. The figure must lie within one point of 52%
(51% to 53%). The routed layout's figure is higher, since the clock tree and later repair add cells,
and is reported beside it without a limit.

Data flows north to south. Ingress, configuration and the template buffer lie along the north edge,
the source and gearbox below them, and the two encoders across the full width of the middle third. The
merge, the PAM4 mapping and the output register fill the south-west two thirds, above the 200 output
pins, which share about 66 um of edge. The credit pin is one M6 track wide, at the east end of the
notch's inner north edge, 0.13 um above it, and reaches the tile's east edge. The top reaches it there from the channel east of the
tile, since it may route neither in the notch nor on the tile's own layers over the tile. The credit
flop sits next to it.

==================== ===== ======================================================
pins                 count edge
==================== ===== ======================================================
``clk_core``         1     north, centre
``rst_core_n``,      14    north
``tile_id``,
``scan_en``,
``test_mode``,
``scan_in``,
``scan_out``
``bcast_data``       208   north
``tile_status``      8     north
``serdes_data``      200   south, west of the notch
``serdes_credit``    1     notch, inner north edge, east end (M6)
==================== ===== ======================================================

Top
~~~

The top is one row of the eight tiles, with 8 um channels between them and a centre column between
tiles 3 and 4 that holds the top logic and both SRAMs. The SRAMs face each other with their pins
towards the logic between them, so the western SRAM is mirrored about its vertical axis. A strip about
20 um high above the row carries the broadcast bus, the two hub registers at the quarter points and
``tile_status`` back to the centre. A band of rows about 4 um high along the south edge holds the
output port buffers. The host port and the clocks enter on the north edge at the centre.

``serdes_data_N`` leaves the south edge directly under tile N. The top's outline is rectilinear, since
each tile's notch continues down through the buffer band to the south edge. The chip can then place
each TX control block there. ``serdes_credit_N`` sits on that notch's east wall, its other inner edge,
on one M6 track about 1 um under the ceiling, and reaches 0.5 um into the channel. A pin on the
ceiling cannot be met from both sides: the tile takes M1 to M6 above it, the top's M7 tracks run
north, and the kit allows only rectangular shapes, so a wire meets a pin only in line with it. On the
wall the TX control block's wire runs east on the pin's track, and the top's runs on east to the port
buffer, whose output meets the tile's one-track M6 credit pin from the channel. The tiles stand a whole
number of M6 pitches above the origin (4.096 um, just above the band), which puts the tile's pin on
one of the top's M6 tracks. The top
is as wide as eight tiles, the channels and the centre column, and as high as a tile with the strip
and the band. It routes signals on M1 to M7, and M8 and M9 carry power only.

Clocking
--------

The tile's tree is built from the clock pin at the centre of the north edge, with skew of at most
80 ps. The tile's insertion delay at SS is at most 250 ps. This maximum is fixed before the tile is
hardened, because the top's budgets depend on it. With the 5% derates, the clock path that a top
register does not share with a tile register is at least the tile's insertion delay, so each 100 ps of
it costs about 10 ps of setup margin on the paths between the levels.

The top's tree drives each tile's clock pin early by the tile's insertion delay, so that the tile's
registers are clocked with the top's. The skew through the hierarchy is at most 100 ps. ``clk_host``
has its own tree in the centre column only.

The tile trunk is a binary tree of buffers in the strip, with the same length of wire from the clock
pin to every tile pin. About 40% of its delay at SS is wire, which is as slow at FF as at SS, while the
top's own tree is mostly cells. The root of the top's register tree is therefore fed through a copy of
the trunk's path to a tile pin: the same buffers over the same lengths of wire, folded back over the
strip. The top's registers and the tiles' then move together between the corners, and only a small
balance with delay cells is left for the flow. The roots, the trunk, its copy and the hubs' branches
are SLVT buffers, which bring the clock to the registers about 48 ps earlier at SS than LVT ones. The
resets' one-period bound counts from the mean clock arrival, so with LVT buffers (about 540 ps at SS)
it left the reset's path too little.

Full scan uses the kit's SDFH flops, swapped in by the flow, and the chains are stitched by placement.
Each tile has four chains. The top has 36: chain ``4t + c`` is tile ``t``'s chain ``c``, chains 32 to 34
hold the top's ``clk_core`` flops and chain 35 its ``clk_host`` flops, so no chain crosses a clock
domain. Clock gating covers the datapath (on ``advance``) and the configuration and marker flops (on
their write enables).

Power grid and IR budget
------------------------

The tile has M1 and M2 rails, M5 vertical straps and M6 horizontal straps, and the M6 straps are its
power pins. The top has M7 straps over the tiles, joined to the tiles' M6 by V6, and wide M8 and M9
straps, with a strap under every bump row and column and via arrays down to M7.

Bumps lie on a 50 um grid from (25, 25) um. VDD is at the bumps whose column and row indices sum to an
even number and VSS at the others, and each bump is a 20 x 20 um pad on M9 fed over its whole area.
Each rail thus has a bump every 100 um along a row or column and every 50 x sqrt(2) = 70.7 um
diagonally, which is one bump per 5,000 um2. The tile pitch (tile width plus 8 um) is kept off a
multiple of 50 um, and the centre column shifts tiles 4 to 7 further, so each of the eight placements
sees the bumps at another offset under the one tile layout.

Static drop is linear in current. The limit of 3.0% at 1.25 times virus power is therefore
3.0 / 1.25 = 2.4% at virus power, on VDD and on VSS alike.

======================================================== =========== ================
share                                                    at virus    at 1.25 x virus
======================================================== =========== ================
tile: M6 pins to the rails                               0.4%        0.5%
top: bumps to the tile pins, and the top's own cells     2.0%        2.5%
sum                                                      2.4%        3.0%
======================================================== =========== ================

The top takes the larger share because it carries the current of all eight tiles from the bumps
across M9 to M7, while the tile's own drop is the spread from its pins through a dense M5 and M6 mesh.
A trial grid with the real bumps and estimated tile currents is run at placement, before the grid is
fixed. Each level is judged at virus power against its own share. For each placement, the drop at its
tile pins from the top's run is added to the tile's own drop, and the sum is held to 2.4% for all
eight placements.

In the top's run every tile copy draws the virus power of the tile's own sign-off run, and the
per-placement check fails where a copy draws any other. Each SRAM draws the 5 mW estimate on top of
the power that its abstract model's Liberty gives for the virus activity (about 3.2 mW), so the SRAMs'
part of the top's drop is an estimate.

The power virus runs all eight lanes with a credit every cycle, markers on, and a user template chosen
to maximize the toggling of the encoders' parity state. Its tile power is compared with that of the
sustained PRBS31 workload.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers.

Tile ``ppg_tile``:

============================================ ==================== ===========================================
port                                         budget (``func``)    reason
============================================ ==================== ===========================================
``bcast_data``, ``rst_core_n``,              input 400 ps         driven from a hub register in the strip
``tile_id``
``tile_status``                              output 400 ps        returned through the hubs
``serdes_data``                              output 470 ps        the top's 320 ps plus 150 ps
``serdes_credit``                            input 470 ps         the top's 320 ps plus 150 ps
``scan_in``, ``scan_out``                    3.0 ns in ``shift``  at 10 ns
============================================ ==================== ===========================================

Top ``ppg_top``:

============================================ ==================== ===========================================
port                                         budget (``func``)    clock
============================================ ==================== ===========================================
``host_in_valid``, ``host_in_last``,         input 1.0 ns         ``clk_host``
``host_in_data``, ``host_out_ready``
``host_in_ready``, ``host_out_valid``,       output 0.9 ns        ``clk_host``
``host_out_last``, ``host_out_data``
``serdes_data_0`` to ``serdes_data_7``       output 320 ps        ``clk_core``
``serdes_credit_0`` to ``serdes_credit_7``   input 320 ps         ``clk_core``
``rst_core_n``, ``rst_host_n``               asynchronous         bounded to one ``clk_core`` period
``scan_in``, ``scan_out``                    3.0 ns in ``shift``  both clocks at 10 ns
============================================ ==================== ===========================================

The top keeps the specification's 320 ps on ``serdes_data_N`` and ``serdes_credit_N``. Between the
tile's port register and the top's pin lie the tile's clock offset from the top's mean arrival, the port
buffer and the wire through the buffer band. A tile budget equal to the top's would leave none of
these any time. The tile's budget on both SerDes ports is therefore 470 ps, and the 150 ps kept covers
the skew through the hierarchy (at most 100 ps) and leaves 50 ps for the port buffer and its wire. Each
port buffer is placed next to its pin in the band. A tile that meets its own budget then meets the
top's.

Every switching top port has its own buffer in the top next to its pin. The asynchronous resets and the
paths between ``clk_host`` and ``clk_core`` are bounded by ``set_max_delay`` to one ``clk_core`` period,
with the hold check removed.

Tile boundary
-------------

The top times the tile through Liberty views written from the routed tile, one corner in each
session. Each view carries the tile's insertion delay in its arcs. OpenSTA's ``write_timing_model``
leaves the SDC's derates out of the setup and hold values at the inputs, while flat timing applies
them to the tile's input paths and clock tree, so each input's values are raised by the difference
between its slacks without and with the derates (27 to 35 ps of setup at SS on the broadcast
inputs).

The tile is closed with a BUFx4 driving each input and 4 fF on each output, which is what the top
puts at its pins. Its views are written without the driving cell, whose delay the top times itself,
and with the bound below on the edge at each input instead. Each view gives the top the bounds as
the pins' ``max_transition`` and ``max_capacitance``, so that the top's repair and sign-off hold
them.

======================================= ===================== =============================================
pins                                    bound                 held in the top by
======================================= ===================== =============================================
every input but ``clk_core``            edge at most 40 ps    a BUFx4 of its own one row above each pin
                                        at SS                 (``serdes_credit``: its port buffer)
every output                            load at most 4 fF     a BUFx4 of its own one row above each pin
                                                              (``serdes_data``: the pin's wire to its port
                                                              buffer in the band)
``clk_core``                            none in the view      a leaf of the tile trunk beside the pin
======================================= ===================== =============================================

A pair buffer that drove two tiles' pins over 56 um each gave edges of 70 to 230 ps at the broadcast
pins and 90 ps at the clock pins (run 10), which the views then took as sharp.

Verification
------------

The tile and the top each have a self-checking testbench (``ppg_tile_tb`` and ``ppg_top_tb``), written
from the Interface document and checked against the reference model's vectors in ``tests/cases``. The
sign-off command runs each bench on the RTL and on the netlists, and judges its line and branch coverage
and the share of mutants that it catches. A run is named by its ``+test`` argument.

============== ===============================================================================================
top bench run  checks
============== ===============================================================================================
``workload``   sustained PRBS31 on every lane at 17 credits in 18, symbols per credit, then the broadcast
               latency of template lanes with a credit every cycle
``virus``      the power-virus template and markers against the reference vectors, and configuration packets
               that pass during the virus
``template``   buffer levels in all 18 credit phases, a template of 256 lines, lines written while they are
               streamed, and the longest ``TEMPLATE_WRITE`` response
``config``     each lane's settings against the reference vectors, refused requests, flags, settings written
               during streaming, start and stop
``resets``     each reset alone and both together, in mid-traffic, at the minimum length and in each cycle of a
               transfer between the clocks (seeds 1 and 2)
``credit``     irregular, stopped and excess credit, and the underrun and overrun flags
============== ===============================================================================================

Template write response time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``TEMPLATE_WRITE`` response is timed at the host port against the bound of the Interface document,
with the ``PACE_SKIP`` that is active when the request is sent. A response after a reset or a cut
response is not timed, since responses then no longer pair with requests one by one. The ``template``
run drives the worst case. A template of one line is streamed with markers every pair, so that every
reader slot and the read in flight hold that line, and 50 writes to it are sent at ``PACE_SKIP`` 0 and 50
at ``PACE_SKIP`` 18. Each request goes out 20 to 29 cycles ahead of a pair boundary, each lead for five
boundaries in a row, so that the writes meet the parity and marker events, where the wait is longest,
at every position of the 272-word pattern. A stale mark held in the wrong reader slot delays such a
response by several ``clk_core`` cycles, which takes the longest response past the bound.

Broadcast tag parity
~~~~~~~~~~~~~~~~~~~~

No input of the top can put a tag with wrong parity on a tile's ``bcast_data``, so the tiles' parity
check (``tag_good`` in ``ppg_bcast_rx``) is tested in the tile bench alone. The issue register computes
the parity bit from the other seven tag bits in every cycle, and both it and the hub registers reset the
tag to the idle value 0x01 with the core reset. The hubs drive the tiles' ``rst_core_n`` from a register
beside the tag's, so a tile leaves reset with the idle tag on its pins. ``scan_en`` only opens clock
gates, and none of them clocks a tag register. ``test_mode`` is not used by the RTL, and ``scan_in``
reaches no flop before the flow stitches the chains. A mutant that holds ``tag_good`` of one tile at 1
therefore changes no output of the top, and the top bench cannot catch it. The tile bench catches it in
its ``config`` and ``template`` runs, which send a configuration packet and template words with a wrong
tag and expect them to be ignored and ``parity_error`` to be set.

Broadcast latency
~~~~~~~~~~~~~~~~~

The top bench takes the cycle in which each template word is on the tiles' ``bcast_data`` pins from the
pacer's schedule, counted from the start tag, which every lane must show in the same cycle. It does not
probe the pins, since the mutant runs simulate the top flattened, where the tiles' ports no longer exist,
and a bench may not reach inside the design. The tile bench measures the latency at its own
``bcast_data`` pins.

The pins are probed at the top by a bench of the project's own, ``ppg_top_bcast_probe`` (``make
bcast-probe``, part of ``make checks``), which simulates the top's RTL in Icarus with the template on every
lane and a credit every cycle, once with markers off and once with markers every pair. Cycles are counted
at the rising edges of ``clk_core``. For template word ``n`` (the ``n``-th word with a good tag, valid set
and config clear, from the start tag) it records the cycle ``I(n)`` in which the word leaves the issue
register (``u_bcast_issue.bcast_data``), the cycle ``A_k(n)`` in which it is on ``u_tile_k.bcast_data``, and
the cycle ``O_k(n)`` of the ``serdes_data_k`` word that holds its first symbol, found by the stream layout of
the Interface document. Every payload and marker symbol is compared at its place, and no bit may be
unknown while recording.

=============================== =========================================== ======
figure                          definition                                  limit
=============================== =========================================== ======
``bcast_latency_cycles``        largest ``O_k(n) - A_k(n)``                 10
``bcast_arrival_spread_cycles`` largest spread of ``A_k(n)`` over the tiles 0
``bcast_latency_spread_cycles`` largest spread of ``O_k(n) - A_k(n)``       0
``bcast_issue_latency_cycles``  largest ``O_k(n) - I(n)``                   none
=============================== =========================================== ======

Icarus takes a generate block's index as unknown in a port expression that uses it, which leaves the
host command's collected words unknown. The probe therefore forces the four collect enables of
``ppg_command`` and its ``collected`` word to the RTL's own expressions. For the same reason the four-state
reset check sees no host data. ``make bcast-probe-case``, run in CI, delays tile 5's broadcast by one
register in a copy of the RTL, on which the probe must fail.
