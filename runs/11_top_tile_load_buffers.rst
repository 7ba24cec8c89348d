Top, stronger buffers at the tiles' pins (failed sign-off)
==========================================================

Run 10 left flat timing through the hierarchy 3.0 ps short at SS, on a broadcast path into
``u_tile_2`` whose cells the ECO's repair had not touched: the tile's Liberty view gives scalar
setup times, so no margin at the tiles makes the repair see that the slew at a tile's pin costs
the tile's own input buffer 98 ps. This run changed the ECO stage alone (the change is part of commit 4968a28, which also holds run
12's second round): before its repair, the
840 buffers that split the broadcast and control nets between pairs of tiles
(``tile_load_buffer_*``, BUFx4 from ``flow/top_scan.tcl``) became BUFx12f. It ran on run 09's
routed layout, as run 10 did.

In the ECO's session, the paths into the tiles no longer set the worst slack with the 60 ps
margin (-26.2 ps, the centre column, before the repair). ``repair_design`` found 24 slew misses
(21 in run 10) and inserted 33 buffers on 22 nets.

After the ECO's route and extraction the flow read setup +6.6 ps at SS, hold +0.8 ps at FF, skew
through the hierarchy 79.3 ps at SS and 86.1 ps at FF, and one slew miss. Sign-off failed on it
and was stopped after the groups before DRC:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst tile_load_buffer_497/A 0.3431 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst tile_load_buffer_497/A 0.3431 ns (at most 0.32)
   PASS  slack        39 of 39 items passed

The net, ``bcast_west[136]``, runs from an INVx3 at x = 236 um to two of the buffers at 133 and
358 um, with 51 fF of wire. The ECO's repair ran before the route, and its route came out with the
net over the limit. Run 12 lets the ECO stage repair and route a second time when its first route
leaves a miss.
