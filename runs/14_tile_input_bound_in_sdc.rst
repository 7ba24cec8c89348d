Tile closed to the input edge bound in its own SDC (set aside)
==============================================================

Run 10's flat timing through the hierarchy missed setup by 3.0 ps into ``u_tile_2``: the tile's
views took every input edge as sharp, while the top's pair buffers drove 56 um of wire to each pin
(70 to 230 ps at the broadcast pins at SS, read from the flat netlist of run 13). These two tile
runs (14 and 15) tried to close the tile to a 40 ps bound on the input edge written in the tile's own SDC
(``set_input_transition -max 40`` in place of the BUFx4 driving cell on every input but the clock),
with the final stage's threshold-voltage swaps taken to 12 ps instead of 5. Neither run was
committed.

=================== ======== ============ ======== ======== ======= ====== ====== ======
run                 hold     hold buffers setup at hold at  area    util   SLVT   slew
                    margin   at the tree  final    final    um2     final  share  misses
=================== ======== ============ ======== ======== ======= ====== ====== ======
14                  22 ps    3,686        -8.2 ps  +12.7 ps 5,311   57.6%  22.5%  9
15                  15 ps    2,224        +0.3 ps  +1.9 ps  5,200   56.4%  23.4%  15
=================== ======== ============ ======== ======== ======= ====== ====== ======

Setup and hold are the flow's own figures on the extracted layout. Run 07's tile, with
the BUFx4 driving cell and the same margins as run 15 but 5 ps of swaps, had setup +5.0 ps and 1,929
hold buffers at the tree.

Causes
------

- Without a driving cell the input arrival loses the BUFx4's own delay, and the broadcast inputs'
  hold paths into ``u_bcast_rx.payload`` started 31 ps short at the tree. Hold repair then added
  about 300 buffers more than run 07 at a margin of 15 ps, and 1,760 more at 22 ps. The extra cells
  took the critical setup path (``u_gearbox.message_first`` to ``u_encoder_a.state[20]``, already
  all SLVT after the swaps) from +5.0 to +0.3 and -8.2 ps.
- The slew misses are on the scan enable's tree (``u_gearbox.step_markers[*]/SE``, up to 327 ps
  against 320 ps), which repair had left within its 20% margin before extraction.
- Sign-off (run 15's tile, stopped after the groups before DRC) failed ``sdc``: it wants
  ``set_driving_cell`` on both edges, min and max, at every input, so the bound cannot take the
  driving cell's place in the sign-off SDC. It also failed ``electrical`` on the 15 slew misses.

Decision
--------

The tile keeps its SDC of run 07, with the BUFx4 driving cell, which is what the top puts at each
pin once each pin has its own buffer (run 17). The bound goes into the views alone, which are written
without the driving cell and with a 40 ps edge at every input but the clock, so they are pessimistic
against a BUFx4 beside the pin and hold the top to the bound through each pin's ``max_transition``.
The tile's routed layout is run 07's, rebuilt unchanged by run 13, and its final stage now takes
the swaps to 12 ps (run 18).
