Top, margin for the paths into the tiles at the ECO
===================================================

Run 09 signed off the top, but flat timing through the hierarchy missed setup at SS by 19.4 ps
(TNS -140.3 ps) on the hubs' broadcast paths into the tiles, which the top's sign-off read with 29
ps or more to spare through the tile's Liberty view. This run (commit 0337864) changed only the
ECO stage and ran it again on run 09's routed layout (``8_route.odb`` unchanged), then the final
stage, the stream and the sign-off.

Change
------

Before the ECO's ``repair_timing``, the tiles' clock pins get 60 ps of setup uncertainty beyond
the SDC's 27 ps, in that session only. The SDC that the final stage and sign-off read is
unchanged. With it, the worst setup slack in the ECO's session went from -26.2 ps (centre column)
to -46.3 ps (into the tiles); the repair swapped 27 cells to a faster threshold voltage and upsized
one, and ended at +10.6 ps with the margin. ``repair_design`` found the same 21 slew misses as in
run 09, and the hold repair inserted 23 buffers. The clock balance made the same choice as in run
09 (three buffers at the register root, one at each east pair buffer).

Stage figures
-------------

============================== ======= ======= ====== ======== ===== ========= ======== ======
stage                          WNS ps  TNS ps  hold   overflow DRC   area um2  cells    time s
============================== ======= ======= ====== ======== ===== ========= ======== ======
9_eco, after the ECO route                                     0     3,097     19,810
9_final, extracted             +12.1   0       +3.7                  3,097     19,810
============================== ======= ======= ====== ======== ===== ========= ======== ======

Skew through the hierarchy in the flow's report: 85.8 ps at SS and 87.6 ps at FF; the tiles'
offsets from the mean of the top's registers -47.7 to -18.3 ps at SS and +4.0 to +36.3 ps at FF.

Sign-off
--------

``signoff run signoff/ppg_top.toml --record`` gave SIGNOFF PASS again (29 checks, DRC 24 minutes
of the run's 40): setup +12.1 ps at SS (centre column), recovery +2.8 ps on ``rst_core_n``, hold
+10.2 ps at FF (into an SRAM's write data, whose view is typical only), slew 296.8 ps at worst
against 320 ps. Scan shift through all 36 chains passed.

Own checks
----------

``make checks`` on this run's sign-off layout and parasitics:

=================================== ============================================ ======
check                               figure                                       result
=================================== ============================================ ======
skew through the hierarchy          88.3 ps at SS, 95.0 ps at FF (limit 100)     pass
flat timing, func, setup at SS      -3.0 ps, TNS -3.8 ps, from                   miss
                                    ``u_bcast_hub_west.bcast_out[200]`` into
                                    ``u_tile_2/u_bcast_rx.config_valid``
flat timing, hold at FF, both modes +7.0 ps, inside u_tile_7                     pass
flat timing, shift, setup at SS     +509.0 ps                                    pass
SLVT share                          tile 18.1%, top 0.5%                         pass
drop at each tile placement         worst 2.37% (u_tile_3, VDD)                  pass
=================================== ============================================ ======

The margin took the flat miss from -19.4 to -3.0 ps but not away, and the repair had not touched
the path's own cells. The view's setup times are scalars (90.8 ps rising at
``bcast_data[200]``), with no dependence on the slew at the pin, so no uncertainty at the tiles
makes the repair see that the BUFx4 buffer splitting the broadcast between a pair of tiles drives
56 um to each pin: in the flat path the tile's own input buffer then takes 98 ps. Run 11 sizes those
buffers up at the ECO.
