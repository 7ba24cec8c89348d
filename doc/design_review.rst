Design review
=============

Each finding below was shown by working a concrete case through the plan of the design before its
RTL was written. DR-1 to DR-8 come from the first review and R2-1 to R2-4 from a second reading. Each
case held for the plan and is fixed in the design as specified, except DR-6, which is kept on purpose.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-1
     - A pacer at a fixed rate (17 in 18, or every cycle) overruns a four-word template buffer within
       about 60 cycles, because the lane takes no payload during parity and markers. At a matched
       average rate the buffer still swings by 6 to 8 words, which puts the latency at 14 cycles or
       more, and pacing every cycle leaves no slot for configuration packets.
     - high
     - The pacer steps a reference copy of the lane schedule under the programmed credit pattern and
       issues a word only where that lane takes one. Buffer read and source step wait for advance and
       demand. ``marker_interval`` and marker enable go to all tiles at once.
     - tile bench, run template (task ``test_template``: all 18 phases of the 17-of-18 credit against
       the pacer at ``PACE_SKIP`` 18, markers every pair, with the flags, the bench's buffer model and
       the reference words checked in each phase), tile and top bench, run virus (no underrun or
       overrun, and configuration packets sent during the virus), top bench, run template (lanes
       over all 18 credit phases), figure ``bcast_latency_cycles`` of run workload of both benches
       and ``make bcast-probe``. All runs use the build's ``MARKER_SYMBOLS`` of 32, the only value
       simulated.
   * - DR-2
     - One hardened tile placed eight times has no way to know its lane, so a seed or marker
       template written to one tile lands in all tiles or in none.
     - high
     - Input ``tile_id[2:0]`` on the north edge, tied in the top to the placement's number.
     - top bench, run config (task ``test_config``: each lane given its own source, seed and marker
       template by ``TILE_WRITE`` to that tile alone, 600 words a lane compared with the reference
       vectors), tile bench, run config (packets for another ``tile_id`` ignored)
   * - DR-3
     - With the credit low through a synchronous reset, no gated flop sees an edge, and encoder state,
       precoder carry, pointers and registers keep their power-up values (X on ``serdes_data`` and
       ``tile_status`` in four-state simulation).
     - high
     - Every clock gate's enable is its own enable OR the reset.
     - tile bench, run resets (task ``test_resets``: six resets in mid-traffic, with the credit held
       low through the reset in odd rounds and ``tile_status`` compared bit for bit at the end of
       each reset), the power-up reset with the credit low that opens every tile bench run, the
       four-state reset check ``make xcheck`` on tile and top, and the sign-off gatesim check (every
       bench run on both netlists from three random starts and from all ones)
   * - DR-4
     - A reset of one domain alone in mid-packet leaves the core parser with half a template write,
       drops the tail of a response, or clears one FIFO pointer alone so that the other side reads
       stale entries.
     - high
     - Each reset is synchronized into the other domain too. Either reset stops and clears both FIFO
       sides, their synchronizers, the parser and any partial line. A cut response ends with
       ``last`` and ``RESET_CUT``, and release waits for both resets (see also R2-1 and R2-2).
     - top bench, run resets with seeds 1 and 2 (task ``test_resets``: each reset alone and both
       in mid-request at the minimum 16 ns, a core reset in mid-``TEMPLATE_WRITE`` and in a
       ``STATUS_READ`` response, a reset of each kind at 24 offsets across a ``GLOBAL_WRITE``
       transfer, ``host_in_ready`` low in reset, and a request taken in the first cycle of
       ``host_in_ready`` after each reset in traffic), random starts in the sign-off gatesim check
   * - DR-5
     - A message term computed a stage ahead needs a second 300 x 100 product per encoder, which brings
       the tile near 51,000 cells, too large for its outline and the top's width.
     - high
     - One product per encoder on the feedback, written with shared subexpressions. One encoder is
       synthesized first, and the outlines are sized from the first synthesis.
     - records Encoder, first synthesis alone (run 01, cells and loop slack of one encoder at
       synthesis with an ideal clock) and Tile, first synthesis and the marker depth (run 02, tile
       cells for each ``MARKER_SYMBOLS``). The encoder loop slack at placement is not recorded on
       its own, since Tile, floorplan to detailed placement (run 03) gives only the tile's worst
       slack.
   * - DR-6
     - The locked cell ceilings of 54,000 and 22,000, with the sign-off ratio of 1.5, would pass a tile
       three times its planned size.
     - medium
     - None in the limits. Each ceiling is twice its level's estimate, because synthesis settings alone
       move the count by half. The planned size is held by the first-synthesis count, which sets
       ``MARKER_SYMBOLS`` and the outline.
     - record Tile, first synthesis and the marker depth (run 02, the tile's count against
       27,000). The top's count against 11,000 has no run record and comes only from the top's
       early synthesis with the tiles as black boxes (``make early-top``).
   * - DR-7
     - An IR split of 0.8% tile and 1.6% top cannot hold, since a virus tile of about 1.8 W/mm2 with one
       bump per rail per 5,000 um2 gives a top drop near 2.9% at virus power.
     - high
     - Split 0.4% tile and 2.0% top at virus power. M8 and M9 straps under every bump row and column,
       pads fed over their whole area, and a trial grid at placement.
     - trial IR at placement, ``make top-ir`` (record Top, floorplan to placement and the trial IR
       drop, run 05) and ``make tile-ir`` (record Tile, floorplan to detailed placement, run 03),
       the drop at each of the eight placements ``make check-placement-ir``, and the sign-off ir
       check at each level
   * - DR-8
     - Tiles on the south edge of a rectangular top enclose the eight notches, so the TX control
       blocks cannot be placed, ``serdes_credit_N`` is off the boundary, and the port buffers have no
       rows.
     - medium
     - Rectilinear top outline with the notches open to the south edge, credit pins on each notch's
       east wall, and a band of rows for the port buffers.
     - floorplan check ``make tile-check`` (the tile's L outline, no cells or wires in the notch,
       ``serdes_credit`` on the notch's inner north edge), sign-off electrical check at the top (a
       buffer on every port), and the top's floorplan check ``make top-check`` (the outline with its
       eight notches open to the south edge, nothing of the block in a notch, ``serdes_credit_N`` on
       notch N's east wall, part of ``make checks``), and ``make handoff-check``, which routes a wire
       from inside each notch to its credit pin under the hand-off abstract.
   * - R2-1
     - A reset of ``clk_core`` alone in the middle of a template write cleared the host-side framing,
       so the rest of the request was decoded as a new header (template data taken as a command), and a
       cut response could not be closed.
     - high
     - Host-side packet state is reset by ``rst_host_n`` only. After a core reset an open request is
       discarded through its last word, and an open response is closed with ``last`` and
       ``RESET_CUT``.
     - top bench, run resets (task ``test_resets``: a core reset after three words of a
       ``TEMPLATE_WRITE`` whose last two words must bring no response, and a core reset after the
       first word of a ``STATUS_READ`` response, which must close with one word carrying
       ``RESET_CUT``)
   * - R2-2
     - Asynchronous reset assertion reached the data pins of synchronous-reset flops in running logic.
       Some flops took the reset and some did not or went metastable, a FIFO pointer could clear while
       ``host_in_ready`` stayed high, and a clock-gate enable or an SRAM write address could be
       disturbed.
     - high
     - Two plain stages follow each reset synchronizer, so assertion is synchronous too. Both FIFO
       sides are stopped before their pointers clear. The minimum reset is 16 ns.
     - top bench, run resets (task ``test_resets``: each reset alone and both at the minimum
       16 ns in traffic, a reset of each kind at 24 offsets of one ``clk_core`` period across a
       ``GLOBAL_WRITE`` transfer, ``host_in_ready`` and ``host_out_valid`` low in reset), and the
       sign-off crossings check at the top (reset scheme on ``rst_core_n`` and ``rst_host_n``).
       No simulation shows a flop going metastable.
   * - R2-3
     - Marker enable or ``marker_interval`` changed while streaming puts lanes and pacer on different
       schedules. A lane one credit behind inserts its marker one pair earlier than another, the pacer
       can follow only one of them, and a lane underruns.
     - high
     - Tiles and pacer load the marker settings, source, seed, template length and pace into active
       registers only at the start strobe. A write during streaming takes effect at the next start.
     - top bench, run config (task ``test_config``: ``MARKER_CTRL``, lane 1's source and seed, and
       ``PACE_SKIP`` written while the lanes stream on credits of different phases, words checked
       against the settings of the last start and the flags read clear), tile bench, run config
       (marker control written during streaming waits for the next start)
   * - R2-4
     - A tile ``serdes_data`` budget equal to the top's 320 ps leaves no time for the top's clock path
       to the tile, the port buffer and the wire. For example, 150 ps of clock path and 25 ps of
       buffer give 175 ps of violation at the top.
     - high
     - The top keeps 320 ps, and the tile's ``serdes_data`` and ``serdes_credit`` budgets are 470 ps.
       The tile's insertion delay at SS is limited to 250 ps before it is hardened.
     - sign-off sdc check on the tile (470 ps budgets of ``serdes_data`` and ``serdes_credit``),
       sign-off slack check at the top through the tile's views, flat timing through the hierarchy
       ``make check-flat-timing``, and the tile pins against flat timing ``make check-boundary``

Release 1.1
-----------

Error insertion (``ERROR_INSERT``) changes the tile's architecture, so its plan, the Specification's
section on it and the Interface document's, was read in the same way before the ECO was run. R3-1 to
R3-11 are the cases found. Each is fixed in the plan as written now, and R3-7 is kept on purpose.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R3-1
     - In a word at ``quarter`` 0 (``w[0]``, ``w[272]``) every symbol is below position 544, so a rule
       that gives such symbols the flag of the codeword under way leaves A0 to A9 of a counted pair 0
       clean (6 errors for ``P`` 0 and ``K`` 16) and corrupts pair 5 after a count of 5 from pair 0.
     - high
     - A word at ``quarter`` 0 begins a codeword at symbol 0, and every symbol of a beginning codeword
       takes the "count not zero" flag. ``selected`` is loaded at every begin word, also with 0.
     - tile bench, runs insert (seeds 1 and 2: ``P`` 0 to 9 on pair 0 and on a later pair at ``quarter`` 0, model vectors ``tile_insert_*``)
   * - R3-2
     - The index compared past position 544 was not stated. With ``P`` 540 and ``K`` 16 a raw compare
       of 544 to 549 corrupts symbols 0 to 5 of the next pair.
     - high
     - Each symbol is compared by its index in its own codeword (``2 quarter + m - 544`` past 544).
     - tile bench, runs insert (spans across a pair boundary and past 543, decoded and compared symbol by symbol)
   * - R3-3
     - A start tag in cycle ``t`` clears the words formed in cycles ``t-1`` to ``t+1``. A codeword
       counted in one of them never leaves the lane, and the lane can end disarmed with nothing sent.
     - medium
     - Kept and stated in the Interface document, with the two ways that corrupt pair 0 for certain
       (write while stopped, or in the start's packet).
     - tile bench, runs insert (a start tag 0, 1 or 2 words after a begin word)
   * - R3-4
     - ``STOP`` while stopped was "no effect", but if its ``LANE_STOP`` packet were sent it would
       disarm error insertion, and the host could not tell which holds.
     - medium
     - The top sends no ``LANE_STOP`` while the lanes are stopped, so the arming stays. The Interface
       document's row says so, and the top's RTL is unchanged.
     - top bench, run insert (``STOP`` while stopped, then ``START``: every lane still corrupts pair 0)
   * - R3-5
     - A position and count gate opened only by advance, clear, write and stop would keep power-up
       values through a reset with the credit low.
     - medium
     - The gate's enable includes reset through clear and stop, as every gate's does (Specification,
       Levels, clocks, modes and resets).
     - tile bench, runs insert (reset in mid-insertion) and every run's power-up reset with the credit low; ``make eco-xcheck``
   * - R3-6
     - After an insertion ``serdes_data`` keeps the precoder's offset, so "the stream is clean again"
       is false for the raw symbols.
     - low
     - The Interface document speaks of the decoded stream.
     - tile and top benches, run insert (the decoded stream checked after each insertion)
   * - R3-7
     - The mask path (index adder, wrap, two 10-bit compares, flag select, XOR) is 12 to 14 levels in
       stage M, and the 20 merge flops gain an XOR2.
     - high (raised after run 25)
     - The ECO's first pass missed setup by 43.9 ps on this path. The mask is now computed from the
       next state and registered, so that only an XOR stands before the merge flops, and a write
       still takes effect two cycles after its packet.
     - run 25 (``runs/25_tile_eco.rst``) for the miss; the tile and top benches, unchanged, on the
       registered mask; the slack of the next ECO pass
   * - R3-8
     - The new flops were assigned to no scan chain.
     - low
     - They are scan flops stitched into the tile's four chains by the ECO, and the Integration
       document's scan table gives the new lengths.
     - ``make eco-scan-shift`` and ``make scan-shift-top-eco``, runs/25_tile_eco.rst
   * - R3-9
     - Power with insertion armed was not defined.
     - low
     - A virus run with insertion armed (``K`` 16 on every codeword of encoder A) is compared with
       the virus in ``make power-compare-eco``.
     - tile bench, run virus_insert, and ``make power-compare-eco``
   * - R3-10
     - The host cannot see the cycle in which a ``TILE_WRITE`` reaches a tile, so the first counted
       codeword is undefined at the host while the lanes stream.
     - medium
     - The Interface document states that pair 0 is certain only for a write while stopped or in the
       start's packet, and that otherwise the first codeword is known to within one pair.
     - top bench, run insert (writes while the lanes are stopped only)
   * - R3-11
     - Facts missing: marker positions for other ``MARKER_SYMBOLS``, ``K`` 16 is uncorrectable only
       for ``P`` up to 528, reset means the core reset.
     - low
     - Added to the Interface document.
     - tile bench, run config (fields out of range set ``config_error`` and change nothing)
