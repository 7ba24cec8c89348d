Tile final stage with threshold-voltage swaps to 12 ps
======================================================

The tile's routed layout of run 07 (rebuilt unchanged in run 13, ``8_route.odb``) went through the
final stage again with ``TILE_ECO_MARGIN`` 12 instead of 5: every logic cell on a path with less than
12 ps of setup slack on the extracted layout goes to the next faster threshold voltage, which keeps
its outline and pins, so the placement and wiring stay as routed. Flops and clock gates keep theirs.

=============================== ============ ============
figure (flow, extracted)        run 07       run 18
=============================== ============ ============
setup at SS                     +5.0 ps      +12.1 ps
hold                            +7.0 ps      +7.0 ps
cells swapped                   338          690
SLVT share of the cells         17.3%        17.5%
slew misses                     0            0
=============================== ============ ============

The critical path stays ``u_gearbox.message_first`` into the parity state of encoder A, a flag that
fans out to every state bit of both encoders through about 130 ps of buffering, launched from the
gearbox's gated branch about 30 ps after encoder A's registers are clocked. The tile's hold margin
stays at +7.0 ps, on paths between neighbouring entries of the template buffer at FF
(``u_buffer.g_entry[0..2]`` into ``g_entry[3]``): raising the repair's hold margin from 15 to 22 ps
(run 14) added 1,757 hold buffers and cost 13 ps of setup, so the margin is left as it is.
