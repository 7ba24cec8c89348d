Top with a buffer at each tile pin and a trunk leaf at each clock pin, to global route
======================================================================================

A trial of the top's new stages, in a folder of its own, through global routing, on the views of
run 15's tile (set aside afterwards, run 14): before the top's full run, it showed whether the
stages worked and what they gave at global route. Nothing of it was committed as it stood.

Changes against run 10's flow:

- ``flow/top_scan.tcl``: every tile input but the clock and the credit, and every output but the
  SerDes data, gets a BUFx4 of its own one row above its pin, in place of one BUFx4 for each pair
  of tiles midway between their pins. 1,816 pin buffers and 24 tie cells went in.
- ``flow/top_cts.tcl``: each pair buffer of the tile trunk drives a leaf buffer beside each of its
  two tiles' clock pins, in place of the pins themselves over 56 um.
- ``flow/top_place.tcl``: the four flops that each reset's port buffer drives (the first stages of
  the reset synchronizers of both domains) are placed in the row under the buffer, 55 um nearer
  their pin than in run 10.
- ``flow/top_eco.tcl``: the 60 ps of extra setup uncertainty at the tiles' clock pins is gone.

=========================== =========== =========== ====================================================
stage                       setup (SS)  hold (FF)   skew through the hierarchy (flow's estimate, SS/FF)
=========================== =========== =========== ====================================================
after the tree              +15.0 ps    +7.9 ps     40.9 / 53.1 ps
global route, repaired      +10.1 ps    +10.1 ps    48.1 / 50.9 ps
=========================== =========== =========== ====================================================

After the tree the eight tiles stood within 1.6 ps of each other (offsets from the mean of the top's
registers -11.6 to -13.2 ps at SS), where the pair buffers of run 10 left them up to 30 ps apart in its final layout. The tiles
still stood 35 ps later at FF than at SS against the top's registers.
