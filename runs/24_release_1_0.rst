Release 1.0: make signoff, make handoff and signoff --release from a clean checkout of commit 2396db4
=====================================================================================================

``make signoff TOP_CPUS=7-14 TOP_THREADS=8 TILE_CPUS=7-14 CHECK_CPUS=12-14 BCAST_PROBE_CPUS=13-14``
ran on a fresh clone of commit 2396db4 (the RTL of 504a312, the flow and constraints of 7e1dc05,
the records up to run 23) with an empty ``build/`` folder and an empty HOME, started at 13:02 UTC.
``make handoff`` and ``make handoff-check`` followed, then ``signoff run --release`` on the tile and
on the top. Three draws of sign-off's DRC with other seeds ran on run 23's build beside it.

Times
-----

===================================== ==============
step                                  ended (UTC)
===================================== ==============
tile and top to GDS                   14:49
both sign-off runs and scan shift     15:29
``make checks``                       15:47
``make handoff``, ``handoff-check``   15:57
tile ``--release``                    16:04
top ``--release``, second run         16:19
===================================== ==============

Results
-------

Run 24 repeated run 23 to the last digit: the routed DEF and netlist of both levels are byte for byte
those of run 23 (the GDS and SPEF differ only in their date stamps), and so are every sign-off figure
and every own check's figure.

- Tile: SIGNOFF PASS, 28 checks passed. Setup +12.1 ps at SS, hold +7.0 ps at FF, cell area
  5,046.9 um2, 10,862 um2 outline, power 33.7 mW under the virus, drop 0.268% (VDD) and 0.220% (VSS),
  coverage 100% of lines and 99.2% of branches, 30 of 30 and 20 of 20 mutants. ``--release``:
  SIGNOFF PASS.
- Top: SIGNOFF PASS, 30 checks passed, the record check among them. Setup +11.6 ps at SS between
  registers (``u_template_reader.offset[1]`` into ``u_bcast_issue.payload[151]``), recovery on
  ``rst_core_n`` +41.4 ps, hold +9.4 ps at FF; cell area 3,437.9 um2 in 23,271 cells, outline
  127,564 um2, power 324.6 mW, drop 1.67% (VDD) and 1.42% (VSS); coverage 99.7% of lines and 98.2% of
  branches, 29 of 30 and 20 of 20 mutants (the survivor is tile 7's tag parity, as before).
  ``--release``: SIGNOFF PASS, 30 checks passed, ``signoff/pending`` empty.
- Scan shift: tile 4 of 4 and top 36 of 36 chains, no mismatch.
- ``make checks``: all pass. Flat timing through the hierarchy: setup +11.6 ps at SS, hold +7.0 ps at
  FF in both modes, shift setup +508.3 ps. Skew through the hierarchy 94.1 ps at SS and 70.3 ps at FF,
  the tile alone 58.2 and 49.6 ps. The views at least 4.1 ps stricter than flat timing at every tile
  pin at SS and 5.5 ps at every input at FF. SLVT 18.2% and 2.1%, the L at 51.03% at placement (55.17%
  at the final layout), drop 2.369% at worst (``u_tile_3``, VDD; table in ``24_placement_ir.rst``),
  the top's floorplan check with no miss, the broadcast probe at 9 cycles from the tiles' pins and 10
  from the issue register, spread 0.
- ``make signoff``: every part passed. Its exit status was not recorded: the script that ran it was
  stopped at 15:29 so that the top's ``--release`` run could start beside ``make checks``, and
  ``make`` itself ran on to its end with no error line in its output.
- ``make handoff``: 46 files with their MANIFEST, status 0. ``make handoff-check``: every view loads
  and the pins of LEF, Liberty and netlists agree; the top's models against flat timing of its ports
  within 2.4, 1.9 and 1.5 ps at SS, TT and FF (tolerance 3 ps), six ports not compared as the check
  names them; status 0. The three SPEF files of each level are identical, since sign-off extracts
  with one set of RC rules for every corner.
- ``make port-margins`` (added after the release commit, run on this build): the worst port slacks
  per group that the Integration document gives.

The first ``--release`` run of the top stopped at 15:43 with "No space left on device" while it
wrote its drop analysis; the disk had filled with old build folders of the machine. They were
deleted and the run was started again from the beginning.

DRC draws
---------

Sign-off's DRC runs the kit's deck on a random draw of windows: 36 of the tile's 121 and 278 of the
top's 1,386. On run 23's build, whose DEF and netlist run 24 repeats, further draws ran with
``signoff run --only drc --seed N``:

========= ============= ====================================================
level     seed          result
========= ============= ====================================================
tile      2, 3, 4       pass (markers of 12, 12 and 13 rules that stock
                        blocks break too, not judged)
top       2, 3          pass (markers of 19 rules that stock blocks break
                        too, not judged)
========= ============= ====================================================

Windows that no draw reached were not checked.
