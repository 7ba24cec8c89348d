Both levels rebuilt by make signoff from a clean checkout
=========================================================

``make signoff`` ran on a fresh clone of commit 0337864 with an empty ``build/`` folder and an
empty HOME: the tile and the top from RTL to GDS, ``signoff run`` on each, the scan shift through
every chain of both levels, and ``make checks``. The machine ran other work beside it (runs 11 and
12), so its times are not given.

Results:

- Tile: SIGNOFF PASS, 28 checks passed.
- Top: every check of the layout passed. The run was SIGNOFF FAIL on bookkeeping alone: the clone
  still had the top's rows in ``signoff/pending`` from run 08, under which nothing failed
  (``nothing fails under the pending row ...: remove the row``), and ``runs/signoff.csv`` still
  held run 08's figures, which the record check compared (setup 0.002751 ns, hold 0.010181 ns,
  cell area 3,097 um2 against -0.015451, -0.037395 and 3,031.3). Both files are brought up to date
  in the commit that follows.
- The top's figures equal run 10's to the last digit (setup +12.1 ps at SS, recovery +2.8 ps, hold
  +10.2 ps at FF), although the clone's routes ran on 4 threads where run 10's ran on 8.
- Scan shift: tile 4 of 4 chains and top 36 of 36 chains, no mismatch.
- ``make checks``: skew through the hierarchy 88.3 ps at SS and 95.0 ps at FF, flat timing hold
  +7.0 ps at FF in both modes, shift setup +509.0 ps, SLVT 18.1% and 0.5%, the tile's L 54.7% and
  51.0%, drop at the tile placements 2.37% at worst; flat timing setup at SS misses by 3.0 ps (TNS
  -3.8 ps) into ``u_tile_2``, as in run 10.
