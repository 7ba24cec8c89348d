Top with pin buffers, trunk leaves and derated tile views
=========================================================

The top's whole flow on the tile of run 18, with the views and stages of commit a0af561, except
that its ECO stage still wrote the database after the last extraction (run 19 has the fix). The
tile's views carry the derates in their check values (27 to 35 ps of setup at SS at the broadcast
inputs), are written with a 40 ps edge at every input but the clock, and bound each input's edge
to 40 ps and each output's load to 4 fF. The top's stages are those of run 16.

Flow
----

============================== ========== ========== ============================================
stage                          setup (SS) hold (FF)  skew through the hierarchy (flow, SS / FF)
============================== ========== ========== ============================================
after the tree                 +17.1 ps   +7.9 ps    57.9 / 73.2 ps
global route, repaired         +3.9 ps    +9.7 ps    58.3 / 70.7 ps
as routed (extracted)          -0.5 ps    -47.0 ps   105.6 / 128.2 ps
ECO, first round, routed       +3.5 ps    -16.7 ps   77.4 / 95.2 ps
ECO, second round, final       +10.1 ps   +9.6 ps    78.8 / 95.2 ps
============================== ========== ========== ============================================

Detailed routing made the tiles' clock pins 40 ps later at SS than global routing had estimated
(offsets from the mean of the top's registers about -20 ps at global route, +22 to +47 ps as
routed), although the trunk ran on M6 as planned: the extracted wire is slower than the estimate,
and the trunk is mostly wire. The ECO's balance put three delay buffers ahead of the register root
and one ahead of each west pair buffer. Its first repair saw hold met, but its route left hold at FF
16.7 ps short, on the top's scan inputs into the tiles' ``scan_in`` pins, so the second round ran
(43 hold buffers) and met both. The stream's pre-pass split three short wire ends, which KLayout
would otherwise have shortened.

Sign-off
--------

``signoff run signoff/ppg_top.toml --record``: SIGNOFF FAIL, on slack, routing and DRC.

- slack: setup -11.8 ps at SS from ``serdes_credit_5`` into u_tile_5 and -10.6 ps from
  ``serdes_credit_4``; recovery -8.1 ps on ``rst_core_n`` into its synchronizers. Between
  registers across the tiles' pins the worst is +10.4 ps (``u_bcast_hub_east`` into u_tile_7).
  Hold +9.8 ps at FF. The credit inputs of the east tiles carry about 200 ps of hold buffers: those
  tiles stand 38 to 40 ps later than the top's registers at FF and 13 to 14 ps earlier at SS, so the
  window between the 320 ps input budget and the tile's hold requirement closes. The reset's
  launch counts from the mean arrival of the top's registers, which the balance moved 54 ps later at
  SS, while its one-period bound ignores the capture clock; the path itself is 20 ps. Sign-off's
  reference register for the port budgets, chosen over three corners, also stands 21 ps later at SS
  than the flow's, chosen over two, so the flow read these paths about 20 ps better.
- routing and DRC: 32,963 router rule violations (minimum area, corner spacing) and 24,284 DRC
  markers. The second ECO round extracted the routed design before writing it, and extraction drops
  the router's patches. The stage now writes the database before each extraction (run 19).
- Everything else passed: LVS, electrical (no slew over its limit; the tiles' pins at most 24.7 ps
  against their 40 ps bound), IR (1.66% at worst), benches, coverage (99.7% lines, 98.2% branches),
  mutants (29 of 30, the survivor being tile 7's tag parity), goals (127,564 um2 against 128,500).

Own checks
----------

``make checks`` on this run's sign-off layout and parasitics: all pass.

=================================== ============================================================
check                               figure
=================================== ============================================================
flat timing, func, setup at SS      +5.8 ps (``rst_core_n`` into its synchronizer)
flat timing, hold at FF             +7.0 ps in both modes, inside u_tile_0
flat timing, shift, setup at SS     +497.9 ps
skew through the hierarchy          76.6 ps at SS, 96.5 ps at FF (limit 100 ps)
tile pins, views against flat       SS: the views at least 4.0 ps stricter at all 1,736 pins;
                                    FF: at least 5.9 ps stricter at the 1,672 inputs
SLVT share                          tile 18.2%, top 0.9%
utilization of the L                51.03% at placement (52 within one point), 55.17% final
drop at each placement              worst 2.367% (u_tile_3, VDD), table in 17_placement_ir.rst
=================================== ============================================================

Scan shift (``make scan-shift``): tile 4 of 4 chains and top 36 of 36, no mismatch.

The check of the tile pins was first run on run 13's layout and views (views without the derates
and the edge bound): it failed, with the views up to 64.1 ps kinder than flat timing at SS and
10.5 ps at FF.
