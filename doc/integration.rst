Integration
===========

Organdy-PPG is delivered as the hardened block ``ppg_top``, which contains the eight lane tiles
(``ppg_tile``, instances ``u_tile_0`` to ``u_tile_7``, all R0), the two template SRAMs, the host port
and the broadcast. The chip places it as one block with its SerDes TX control blocks in the eight
notches of its south edge. Port behaviour, packets and registers are given in the Interface document,
and the derivation of the budgets in the Specification. The block described here is the top of commit
8de9f13 with release 1.0's tile, laid out by runs 29 and 30, and each figure names the run it comes from.
Release 1.0's own top (commit 2396db4) puts the credit pins where the chip cannot reach them, and its
views must not be used.

Release 1.1 changes the tile alone. It adds symbol error insertion (``ERROR_INSERT``, the Interface
document's section Error insertion) as a functional ECO of release 1.0's routed tile, which keeps
the tile's outline, pins and unchanged logic. The top's database is the one described here, and its
GDS is streamed again with the ECO tile. What release 1.1 changes for the chip is given in
`Release 1.1`_ below. Everything else in this document holds for both releases.

Placement and outline
---------------------

The block is 980.208 x 130.14 um and rectilinear (run 30). Its north edge faces the chip's core and
host logic, and its south edge faces the SerDes lanes. Eight notches, each 34.56 um wide and
38.656 um high, are cut up from the south edge, one under the south-east corner of each tile. The
east and west edges carry no pins. The exact outline is in ``ppg_top.outline`` of the hand-off.

====== ========================= ====== ========================= ====== =========================
notch  x (um)                    notch  x (um)                    notch  x (um)
====== ========================= ====== ========================= ====== =========================
0      77.868 to 112.428         3      414.828 to 449.388        6      825.228 to 859.788
1      190.188 to 224.748        4      600.588 to 635.148        7      937.548 to 972.108
2      302.508 to 337.068        5      712.908 to 747.468
====== ========================= ====== ========================= ====== =========================

Pins
----

Signal pins are on M5 on the north and south edges, and on M6 on the notches' east walls. The
positions below are in um from the block's origin and are read from its abstract (run 30).

============================================= ========== ===== ======================================
pins                                          edge       layer x (um)
============================================= ========== ===== ======================================
``host_in_valid``, ``host_in_last``,          north      M5    452.1 to 488.3
``host_in_data``, ``host_in_ready``
``rst_host_n``, ``clk_host``, ``clk_core``,   north      M5    488.8 to 491.5
``rst_core_n``, ``scan_en``, ``test_mode``
``host_out_*``                                north      M5    492.0 to 528.2
``scan_out[35:0]``, ``scan_in[35:0]``         north      M5    13.8 to 969.2, each chain above its
                                                               tile or the centre column
``serdes_data_N[199:0]``                      south      M5    under tile N, west of notch N
                                                               (``serdes_data_0``: 10.3 to 75.8)
``serdes_credit_N``                           notch N    M6    on the wall at the notch's east end,
                                              east wall        0.5 um deep (``serdes_credit_0``: x
                                                               112.428 to 112.928, y 37.632 to 37.664)
============================================= ========== ===== ======================================

Each ``serdes_credit_N`` pin is one M6 track high on notch N's east wall, 1 um under the ceiling, and
reaches 0.5 um into the block. The kit's shapes must be rectangles, so the TX control block's wire
meets it running east on the pin's own track. ``make handoff-check`` places the block from its
abstract and routes a wire from inside each notch to its credit pin, and from beyond the outline to
every other signal pin, with no violation.

Each tile's ``tile_id`` is tied inside the top to its placement's number, so the chip has no tile
configuration pins to tie. The tiles' other pins are internal to the block.

TX control blocks
-----------------

The TX control block of lane N is placed in notch N. The notch is open on every layer from M1 to M9
and contains no shape of the block, so the chip may place and route the TX control block's own cells
and wires there freely. The chip may not route over the block anywhere else, on any layer: the
abstract obstructs M1 to M9 over the whole outline outside the notches, but for a cut-out around each
signal pin on the pin's layer, 72 nm wider than the pin on every side (the spacing that a router keeps
from an obstruction). The ring that a cut-out leaves is too narrow for any other wire of the chip.
``serdes_data_N`` is reached from below the south edge, west of the notch.

Power and bumps
---------------

VDD and VSS are pins on the block's M9 straps, 2 um wide at a pitch of 6.25 um. M8 and M9 carry only
power, and no signal of the chip may use them over the block. The drop figures assume bumps on a
50 um grid from (25, 25) um of the block's origin, each a 20 x 20 um pad on M9 fed over its whole
area, VDD where the column and row indices sum to an even number and VSS at the others. A bump map
that is shifted against this grid, or that leaves pads out, changes the drop at every tile placement,
and the results below then no longer apply.

Clocks
------

``clk_core`` and ``clk_host`` each enter at one pin. The insertion delay from the pin to the registers
is given at each corner below (run 30), as the mean over the top's registers and as the earliest and
latest register of both levels. The top's tree drives each tile's clock pin early by the tile's own
insertion delay.

============ ====== =============== =============== ===============
clock        corner mean (ps)       earliest (ps)   latest (ps)
============ ====== =============== =============== ===============
``clk_core`` SS     434.7           412.6           501.3
``clk_core`` TT     346.9           325.7           404.2
``clk_core`` FF     299.6           278.9           352.2
``clk_host`` SS     86.7            82.5            91.5
``clk_host`` TT     66.4            62.2            70.7
``clk_host`` FF     55.8            51.4            60.0
============ ====== =============== =============== ===============

The port budgets below count from the mean arrival at the top's registers. The chip must therefore
clock the registers that launch and capture the block's port signals one mean insertion delay after
the edge at the block's clock pin. The worst port slacks of sign-off (run 30) bound how far those
registers may stray from that time: a chip register that is late by ``s`` takes ``s`` from the block's
input setup slack and from its output hold slack, and one that is early takes it from the input hold
and output setup slack.

================================== ===================== ===================== ==============================
ports                              late by at most (ps)  early by at most (ps) bound by
================================== ===================== ===================== ==============================
``serdes_credit_N``                114.2                 18.3                  setup at SS, hold at FF
``serdes_data_N``                  93.1                  107.4                 hold at FF, setup at SS
``host_in_*``, ``host_out_ready``  417.5                 18.6                  setup at SS, hold at FF
``host_in_ready``, ``host_out_*``  87.7                  688.9                 hold at FF, setup at SS
================================== ===================== ===================== ==============================

Each figure is the worst over the group's ports at SS, TT and FF, and every group is bound by setup at
SS and hold at FF. ``make port-margins`` times each corner with sign-off's own constraints and
extraction of the ``func`` mode and prints these figures. The hand-off's lists of port slack
(``ppg_top_<corner>.ports``) count from the edge at the clock pin instead of the mean arrival. They
therefore differ from these figures by the insertion delay of the register that stands for the mean,
taken late for setup and early for hold (475 and 411 ps for ``clk_core`` at SS).

The two clocks are asynchronous to each other, and the chip needs no skew between them.

Port budgets
------------

Both modes count from the mean clock arrival at the top's registers. Every input is driven by a
BUFx4 and every output loaded with 4 fF in sign-off.

================================================== ===================================== ==============================
ports                                              ``func``                              ``shift`` (both clocks 10 ns)
================================================== ===================================== ==============================
``host_in_valid``, ``host_in_last``,               input 1.0 ns on ``clk_host``          input 3.0 ns on ``clk_host``
``host_in_data``, ``host_out_ready``
``host_in_ready``, ``host_out_*``                  output 0.9 ns on ``clk_host``         output 3.0 ns on ``clk_host``
``serdes_credit_N``                                input 320 ps on ``clk_core``          input 3.0 ns on ``clk_core``
``serdes_data_N``                                  output 320 ps on ``clk_core``         output 3.0 ns on ``clk_core``
``scan_in[34:0]``, ``scan_out[34:0]``              320 ps on ``clk_core``                3.0 ns on ``clk_core``
``scan_in[35]``, ``scan_out[35]``                  320 ps on ``clk_host``                3.0 ns on ``clk_host``
``rst_core_n``, ``rst_host_n``                     asynchronous, bounded to 888.9 ps     held at 1
``scan_en``, ``test_mode``                         held at 0                             held at 1
================================================== ===================================== ==============================

Resets
------

``rst_core_n`` and ``rst_host_n`` are active low and may be asserted at any time, without reference to
either clock. Each must be asserted for at least 16 ns with both clocks running, and either may be
asserted alone. A reset of either domain stops both crossing FIFOs: ``host_in_ready`` and
``host_out_valid`` fall on the second or third ``clk_host`` edge after assertion, and
``host_in_ready`` rises again only when both domains have left reset. A reset of ``clk_core`` alone
stops every lane and closes any open response with one word that has ``host_out_last`` set and the
code ``RESET_CUT``, and the host side discards an open request through its last word. A reset of
``clk_host`` alone restarts the host port at a packet boundary. The first request may follow in the
first cycle in which ``host_in_ready`` is high. The Interface document's Resets section gives the full
outcome.

Scan
----

The block has 36 scan chains of the kit's SDFH flops, each within one clock domain. The flops have
only an inverted output, so some chains invert. The lengths below are those of run 30, in which the
shift through every chain passed.

============= ======================= ========== ============ ==============
chain         flops                   length     inverted     clock
============= ======================= ========== ============ ==============
``4t``        tile ``t``'s chain 0    908        no           ``clk_core``
``4t + 1``    tile ``t``'s chain 1    909        yes          ``clk_core``
to ``4t + 3`` to chain 3
32, 33        the top's own           775        yes          ``clk_core``
34            the top's own           776        no           ``clk_core``
35            the top's own           632        no           ``clk_host``
============= ======================= ========== ============ ==============

To shift, ``test_mode`` and ``scan_en`` are set to 1 and held static, both clocks run at 10 ns
(100 MHz), and each chain takes ``scan_in`` and gives ``scan_out`` on its own clock's rising edge.
The longest chain needs 909 shift cycles, 9.09 us. The clock gates pass the clock while ``scan_en``
is 1, so every flop shifts. The shift mode is timed with both resets released.

Power and drop
--------------

Power is taken at TT from the bench's runs on the routed netlists. The SRAMs are counted at 5 mW each,
an estimate from their abstract model.

============================================= ========================
workload                                      power
============================================= ========================
tile, power virus                             33.7 mW (run 29)
tile, sustained PRBS31                        28.7 mW (layout of run 07)
top with eight tiles, power virus             324.0 mW (run 30)
============================================= ========================

The static drop at each tile placement is the top's drop at the tile's pins plus the tile's own drop,
at 1.25 times virus power, against the limit of 3.0% (run 30).

============ ============== ============== ============== ==============
placement    VDD top (%)    VDD sum (%)    VSS top (%)    VSS sum (%)
============ ============== ============== ============== ==============
``u_tile_0`` 1.279          1.933          1.095          1.643
``u_tile_1`` 1.065          1.666          1.253          1.841
``u_tile_2`` 1.063          1.663          1.170          1.738
``u_tile_3`` 1.626          2.367          1.095          1.643
``u_tile_4`` 1.214          1.852          1.084          1.630
``u_tile_5`` 1.502          2.212          1.142          1.702
``u_tile_6`` 1.365          2.041          1.236          1.820
``u_tile_7`` 1.352          2.024          0.889          1.386
============ ============== ============== ============== ==============

The tile's own drop is 0.268% on VDD and 0.220% on VSS at virus power (run 29). The worst placement
is ``u_tile_3`` on VDD, 2.367% (run 30, ``make ir-map`` in ``make handoff``).

Hand-off
--------

``make handoff`` writes the views of both levels from the built layouts into ``build/handoff``, with
a MANIFEST of sha256 sums and a README.txt. ``make handoff-check`` reads them back.

=============================== ====================================================================
item                            contents
=============================== ====================================================================
GDS                             ``ppg_top`` with the tiles and SRAMs, and ``ppg_tile`` alone
LEF and outline                 abstracts of both levels, and their rectilinear outlines as lists of
                                corners (the kit's technology LEF has no OVERLAP layer)
Liberty                         timing models of both levels at SS, TT and FF, one corner each,
                                with the clock insertion delays; for the top also an early library
                                per corner (``ppg_top_<corner>_min.lib``) for min analysis, and the
                                input edges that the models were written with
netlist                         the routed netlist of each level, with fill and tap cells, and one
                                without them for simulation
SPEF                            sign-off's extraction of each level at SS, TT and FF; the kit has
                                one set of RC rules, so the three files hold the same parasitics
SDC                             constraints of both levels for ``func`` and ``shift``
drop                            the table above, and a map of the top's drop
virus activity                  SAIF of the tile's netlist over the virus window of the tile bench
                                (34 ns to 1,820 ns)
=============================== ====================================================================

Release 1.1
-----------

Release 1.1 is not signed off yet, and its hand-off has not been made. The ECO has no final layout,
so the figures of this document are those of release 1.0's tile in the current top. What the chip
will see change is the following.

- The tile's GDS, netlists, SPEF and timing views are the ECO tile's. Its outline, pins and pin
  order are release 1.0's, which sign-off's ``[frozen]`` check holds.
- Each tile chain grows by the ECO's new flops, which are stitched locally into the four chains: 924
  flops each with the registered mask (919 in run 25), against 908 and 909. The scan table above will be renewed from the final
  layout.
- The tile's timing views (``flow/eco_views.tcl``) count each output's load once, and each corner
  has an early library (``ppg_tile_ss_early.lib`` and the like) with every clock-to-output arc at its
  earliest arrival, read with ``read_liberty -min``. The views are written with the edge that the
  top's tree gives the tile's clock pin (18, 14 and 12 ps at SS, TT and FF). The top's own early
  libraries in the hand-off are written from the tile's early ones.

Flat timing through the hierarchy reads the routed netlists and parasitics of both levels, with the
tile's netlist in each of its eight placements, so it judges hold on every path that starts at a
tile's output from the register inside the tile. Sign-off's run of the top reads each tile through its
timing model, whose clock-to-output arcs take the latest arrival, which is kind to hold. Hold on those
paths therefore rests on flat timing in release 1.0. In release 1.1 ``make check-boundary-eco`` also
reads the early libraries and judges hold through the views against flat timing, within 3 ps. Tried
on release 1.0's tile (run 27), the views agreed with flat timing within 1.4 ps for hold at FF and
were nowhere kinder for setup at SS, while the late libraries alone were up to 15.7 ps kind for
hold at the tiles' outputs. The same trial showed that release 1.0's hand-off writes the top's early
libraries from the tile's late arcs, 14.6 ps late at ``serdes_data_0[0]`` at FF, so they are kind
for hold there.

Estimates and what was not checked
----------------------------------

The SRAM is the kit's ``fakeram_256x128``, an abstract model with a typical timing view only. Every
corner of the top's timing models times the SRAM paths on that view, and every power and drop figure
of the top includes the 5 mW estimate per SRAM.

The timing models hold one nominal arc per pin pair, to which the chip applies its derates. The
model writer gives each output one arc from its clock, at the latest arrival, so the top's
clock-to-output arcs at the earliest arrival are in a second library per corner, which the chip reads
with ``read_liberty -min``. The top's models are written on the input edges that the sign-off drivers
give (a BUFx4 over the port's wire), without the outputs' 4 fF loads, which the chip's own timing adds.
Timed in a design of one instance and read that way, they agree with the flat timing of the top's
ports within 2.4, 1.6 and 1.2 ps at SS, TT and FF (``make handoff-check`` on the hand-off of run 30,
tolerance 3 ps). Six ports are not compared: the two clock pins, which carry the insertion delays,
``scan_en`` and ``test_mode``, which case analysis holds, and the two resets, whose one-period bound
the model writer turns into checks against a clock edge. The resets' bound stays with the SDC. The tile's models (run 29) carry
each output's load twice in their clock-to-output arcs (5 to 9 ps late at SS), which the top's timing
takes as pessimistic for setup. The models also list VDD and VSS as plain inputs.

Not checked: capture at speed with ``test_mode`` at 1 and ``scan_en`` at 0, which no mode times; the
drop under a bump map other than the grid above. Sign-off's
DRC runs the kit's deck on a random draw of windows (278 of the top's 1,386 and 36 of the tile's 121
in each draw; two more draws of the top and three of the tile passed on the same layout), so windows
that no draw reached were not checked, and markers of the rules that stock blocks break too are not
judged. The kit has no LVS deck: the GDS's metal and vias are traced to the cells' pins, and no device
is extracted.

