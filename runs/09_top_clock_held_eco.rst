Top, clock network held and an ECO stage on the routed layout
=============================================================

Run 08 left the top with four misses that all came back to the clock's tile trunk and to
estimates: skew through the hierarchy of 160 ps at SS and 177 ps at FF, hold of -37.4 ps at FF into
the tiles' scan inputs, slew of 434 ps at the pair buffers of the broadcast, and setup of -15.5 ps
in the centre column. This run changed the flow (commit c7136e3) and took the top again from its
floorplan to GDS, on the same tile views (run 07) and with the same thread counts (4 threads on 4
cores, detailed routing on 8).

Diagnosis
---------

The routed and extracted layout of run 08 was read stage by stage along the trunk (clock arrival
at each buffer's input and output, at SS and FF, and the layers of each net in the DEF):

- The trunk's root net, from the buffer at the clock pin to the two repeaters, ran on M2, M3 and
  M4 for 150 um and took 69 ps of wire at SS; the net from a west pair buffer to tiles 2 and 3 ran
  54 um on M2. The nets that stayed on M6 took 25 ps for 130 um.
- They had been laid again by the incremental global route after the repair at global route,
  since legalisation after the repair moved the trunk's buffers by a few sites. The second full
  global route of run 08 did not put them back.
- Wire delay is the same at both corners in the extraction, while cell delay at FF is about 0.55
  of that at SS. The trunk's 160 ps of wire made the tiles about 32 ps later, relative to the
  top's registers, at FF than at SS.

Changes
-------

- ``flow/top_cts.tcl``: after the balance, every buffer of the ``clk_core`` tree is FIRM and
  dont_touch, and its nets dont_touch, so that repair and legalisation leave them and the
  incremental global route does not lay them again. global_connect runs first, since it skips
  cells under dont_touch (the first attempt stopped with 264 supply pins open).
- ``flow/top_global_route.tcl``: no second full global route. ``repair_design`` with a slew
  margin of 20% (``TOP_SLEW_MARGIN``), also at the tree.
- ``flow/top_eco.tcl``, a new stage ``9_eco`` between ``8_route`` and ``6_final``: extraction with
  sign-off's rules, then a clock balance, then ``repair_design``, ``repair_timing`` for setup and
  hold on the extracted parasitics, legalisation of new and resized cells alone, and a new
  detailed route.
- The balance chooses delay buffers (``BUFx2``) ahead of the register root, the trunk's root and
  each pair buffer: first no tile earlier at SS than 5 ps before the earliest was after the repair
  at global route (the floor), then the least skew through the hierarchy at the worse corner, then
  the fewest buffers.

Trials on run 08's routed layout
--------------------------------

The stage was tried on a copy of run 08's ``8_route.odb`` before it went into the flow:

- Keeping the old wires and destroying only the changed nets' wires, the detailed router's first
  pass grew to 1,067,265 violations at 90%, against 4,934 in a fresh route, and was stopped. The
  stage now destroys every signal wire and routes the whole design again on the global routes,
  which are unchanged for every net that the ECO left alone (22 minutes on 4 threads, 0
  violations).
- Without the floor, the balance took seven buffers at the register root and one at three pair
  buffers. Skew through the hierarchy came out at 94.0 ps at SS and 96.7 ps at FF, as predicted
  (94.6 ps), and hold passed at FF, but setup fell to -101.4 ps, from ``u_bcast_hub_east`` into
  ``u_tile_7``: the hubs' paths into the tiles had been repaired with the tiles clocked later. The
  reset port's bound also fell to -43.6 ps: the input's budget counts from the mean clock arrival
  of the top's registers, and the ``set_max_delay -ignore_clock_latency`` bound does not count the
  capture clock, so a later register tree tightens it. The floor was added.

Stage figures
-------------

The flow's own timing (SS setup, FF hold, 5% derates, scan controls free) at each stage:

============================== ======= ======= ====== ======== ===== ========= ======== ======
stage                          WNS ps  TNS ps  hold   overflow DRC   area um2  cells    time s
============================== ======= ======= ====== ======== ===== ========= ======== ======
5_scan                         -73.0   -426.2  +44.3                 2,657     17,379   120
6_cts                          +16.2   0       +7.7                  2,998     19,368   200
7_grt, before repair           +0.8    0       +4.7   0              2,998     19,368
7_grt, after two repairs       +13.8   0       +10.0  0              3,093     19,753   435
8_route                                                        0                        776
9_eco, as routed, extracted    -26.2   -121.2  -28.2                 3,093     19,753
9_eco, after the ECO route                                     0     3,098     19,818   829
9_final, extracted             +10.8   0       +9.5                  3,098     19,818   55
============================== ======= ======= ====== ======== ===== ========= ======== ======

At ``9_eco`` the balance put three buffers ahead of the register root and one ahead of each east
pair buffer; ``repair_design`` inserted 29 buffers on 21 nets over the slew limit with the margin,
``repair_timing`` swapped the threshold voltage of 21 cells for setup (the centre column, worst
-26.2 ps) and inserted 31 hold buffers. 88 cells were new, moved or resized.

Clock through the hierarchy
---------------------------

The tiles' offsets from the mean of the top's registers (a tile's registers later than the top's
are positive), in ps, from the flow's reports:

================================ ================ ================ ===========
stage                            offsets at SS    offsets at FF    skew SS, FF
================================ ================ ================ ===========
6_cts, placement estimate        -9.9 to -8.2     +30.9 to +32.6   58, 84
7_grt, before repair             -25.9 to -20.7   +18.3 to +23.0   62, 75
7_grt, after two repairs         -27.8 to -22.7   +17.1 to +21.8   62, 72
9_eco, as routed, extracted      +11.3 to +35.6   +46.1 to +65.9   91, 118
9_final, extracted               -47.6 to -17.4   +4.0 to +37.1    87, 89
================================ ================ ================ ===========

The trunk now keeps its global route: every trunk net lies on M6 and M7 in the final DEF, and the
repair at global route no longer moves the tiles. The extraction still reads the trunk about 40
ps slower than the global route's estimate, which the ECO's balance takes back. Tiles 2 and 3
(west pair 2) stay about 18 ps later than the others. The delay buffer ahead of an east pair
buffer did not make that pair later, as the balance's model assumed (18 ps at SS): the node net
then drives the small input of the delay buffer in place of the pair buffer's, and tile 4 came out
5 ps earlier than before.

Sign-off
--------

``signoff run signoff/ppg_top.toml --record`` on this layout, with the top's rows taken out of
``signoff/pending``, gave SIGNOFF PASS: 29 checks passed (DRC in 22 minutes of the run's 37), none
open. The figures that run 08 missed:

=============================== ============================================= ===============
item                            run 08                                        run 09
=============================== ============================================= ===============
setup/func/SS                   -15.5 ps, centre column                       +10.8 ps
recovery/func/SS                passed                                        +3.3 ps, ``rst_core_n``
hold/func/FF, hold/shift/FF     -37.4 ps, ``scan_in[30]`` into u_tile_7       +9.5 ps
slew/func/SS                    434 ps at 108 pins                            301.6 ps worst, 0 over 320
=============================== ============================================= ===============

The recovery bound on ``rst_core_n`` is the thinnest margin. Its input budget of 320 ps counts from
the mean arrival of the top's registers (507.6 ps at SS, 450 ps in run 08), and the one-period
bound of ``set_max_delay -ignore_clock_latency`` does not count the capture clock, so every
picosecond added to the top's register tree comes off this path. The top's registers are late by
design: they wait for the tiles, whose own insertion delay is 197 ps.

The project's checks (``make checks``) on this run's sign-off layout and parasitics:

=================================== ============================================ ======
check                               figure                                       result
=================================== ============================================ ======
skew through the hierarchy          89.1 ps at SS, 96.3 ps at FF (limit 100)     pass
flat timing, func, setup at SS      -19.4 ps, TNS -140.3 ps, from                miss
                                    ``u_bcast_hub_west.bcast_out[201]`` into
                                    ``u_tile_2/u_bcast_rx.config_valid``
flat timing, hold at FF, both modes +7.0 ps, inside u_tile_7                     pass
flat timing, shift, setup at SS     +509.5 ps                                    pass
SLVT share                          tile 18.1%, top 0.4%                         pass
drop at each tile placement         worst 2.37% (u_tile_3, VDD)                  pass
=================================== ============================================ ======

The top's own sign-off times the path into u_tile_2 by the tile's Liberty view, at +29.4 ps; flat
timing reads it at -19.4 ps. The view holds the tile's inside paths (a hold buffer, the input
buffer and four gates, 280 ps) and its clock tree (197 ps) without the 5% derates that flat timing
puts on them, which accounts for about 25 ps by that reckoning; the other 24 ps were not traced to a cause
here. Run 10 gives those paths the margin at the ECO. Scan
shift through all 36 chains passed (1,386 s).
