Top: credit ports on the notches' east walls, pin access under the abstract, release 1.1's frozen starts
==========================================================================================================

Release 1.0's top put each ``serdes_credit_N`` on M7 across the east corner of notch N's ceiling, in
line with the tile's own credit pin (``serdes_credit_0`` at x 112.376 to 112.936 um, against the notch's
east wall at 112.428 um). The pin met the notch along 52 nm of its lower edge only, and the abstract
obstructed every layer over the whole outline, pins included. ``make handoff-check`` asked only that
each pin touch an edge of the outline.

Pin access check
----------------

``scripts/pin_access.tcl``, now part of ``make handoff-check``, places the block from the hand-off LEF
on a margin of 8.64 um (a whole number of every layer's track pitch), gives each signal pin a net to a
pin of the design beyond the outline in line with it, or 2 um above the mouth of its notch for a pin on
a notch's wall or ceiling, and routes them with the global and detailed router on M2 to M7. It fails
on any router error, on any violation the router reports, and on a net whose wire does not overlap
both its pins.

============================================================== =====================================
views                                                          result
============================================================== =====================================
release 1.0's abstract (abstract script of de81b26 on release  FAIL: ``[ERROR DRT-0073] No access
1.0's floorplan, which fixes its pins and outline)             point for u_top/serdes_credit_0``
run 29's abstract (``make handoff``, then ``handoff-check``)   ``ok pin access: 1820 pins reached
                                                               with no violation, each credit pin
                                                               from inside its notch``
============================================================== =====================================

The global router warns of congestion in the check's design (GRT-0115); the detailed router then
routes every net with no violation. ``make top-check`` was seen to fail on release 1.0's floorplan
(8 misses, one for each credit pin) and passes on run 29's.

Where the credit port can stand
-------------------------------

Three places were tried, each from the floorplan on.

===================================================== ===================================================
credit port                                           result
===================================================== ===================================================
M7, 0.16 um wide, on the ceiling 1 um inside the      global route failed (GRT-0116, overflow on all
east wall, over the tile                              eight credit nets)
M7, 1.57 um wide, on the ceiling from 1 um inside     no access point for the pin-access check's router
the wall to 0.5 um into the channel                   (DRT-0073), also with no obstruction on M7
M6, one track high, on the east wall 1 um under the   routed, and the pin-access check passes
ceiling, 0.5 um into the channel
===================================================== ===================================================

Over the tile the top has only M7, whose tracks run north: the tile takes M1 to M6, and M8 and M9
carry power only. The kit's shapes must be rectangles (``RECTONLY``), so a wire meets a pin only on
the pin's own track. A pin on the ceiling therefore cannot be met both from inside the notch and by
the top's wire to the channel. On the east wall the TX control block's wire runs east on the pin's
track inside the notch, and the top's runs on east to the port buffer in the channel. The plan puts
the port on the notch's inner north edge; the east wall is the notch's other inner edge that the top
can reach. The abstract now cuts each signal pin out of its own layer with 72 nm around it, the
spacing that the router keeps from an obstruction (wide metal on M4 to M7).

Runs 29 and 30
--------------

Run 29 built the tile (sources unchanged since release 1.0) and the top of commit 7959b87, 8 threads
each, in an empty build folder. The tile repeated run 24's sign-off figures. The top passed sign-off,
but ``make checks`` failed the skew through the hierarchy at SS: 101.7 ps against 100 ps (402.4 to
504.0 ps, earliest ``u_bcast_issue.payload[52]``, latest ``u_tile_0/credit``).

The ECO stage's clock balance had counted each delay buffer it puts in at the mean delay of the
tree's own delay buffers (25.3 ps at SS), which drive root buffers. Two buffers ahead of the register
root were expected to leave 83.3 ps and left 101.7 ps. Commit 8de9f13 measures the step on a trial
buffer ahead of the register root inside an odb journal, then undoes it: 17.7 ps at SS and 9.8 ps at
FF on run 29's routed database. Run 30 ran the top's ECO stage again from run 29's routed database
with that commit, and the balance chose three buffers ahead of the register root and one each ahead
of ``tile_trunk_west_pair_0`` and ``tile_trunk_east_pair_2``, expecting 83.9 ps.

Run 30's top, against run 29's and release 1.0's (run 24):

========================================= ============ ============ ============
figure                                    run 24       run 29       run 30
========================================= ============ ============ ============
credit pin                                M7, ceiling  M6, wall     M6, wall
setup at SS, sign-off (ps)                +11.6        +6.3         +6.1
recovery on ``rst_core_n`` at SS (ps)     +41.4        +98.1        +79.7
hold at FF, sign-off (ps)                 +9.4         +9.9         +10.0
skew through the hierarchy, SS / FF (ps)  94.1 / 70.3  101.7 / 85.6 92.2 / 74.8
cells, cell area (um2)                    23,271 3,438 23,412 3,454 23,376 3,451
power under the virus (mW)                324.6        323.9        324.0
drop, VDD / VSS (%)                       1.67 / 1.42  1.63 / 1.27  1.63 / 1.28
worst placement drop (%)                  2.369        2.366        2.367
sign-off                                  PASS         PASS         PASS
``make checks``                           pass         skew miss    pass
========================================= ============ ============ ============

On run 30, ``make checks`` gave flat timing +6.1 ps at SS and +7.0 ps at FF in both modes (shift
setup +494.6 ps), the views at least 4.2 ps stricter than flat timing at every tile pin at SS and
5.7 ps at every input at FF, SLVT 18.2% and 2.2%, the L at 51.03% at placement, the broadcast probe
at 9 cycles from the tiles' pins and 10 from the issue register, and the top's floorplan check with
no miss. The scan shift passed through the tile's 4 chains (run 29) and the top's 36. ``make
handoff`` and ``make handoff-check`` passed on run 30's layout, the pin-access part as above.

Release 1.1's frozen starts
---------------------------

``signoff/ppg_top_eco.toml`` took ``build/ppg_top/6_final.def`` as its ``[frozen]`` start, which the
top's last stage writes from the same database as ``files.odb``, so the check compared the build with
itself. Its start is now the top of the commit that ``flow/reference.mk`` names (8de9f13), rebuilt by
``make top-reference`` from an archive of that commit in ``build/reference`` at the thread counts that
the flow sets. ``TOP_THREADS`` is now set to 8 in ``flow/ppg_top.mk`` rather than defaulted to 4.

``make top-reference`` built the tile and the top of 8de9f13 from scratch in ``build/reference`` (cores
0 to 6, beside the other runs). Both DEFs equal this checkout's byte for byte: the top of runs 29 and
30, whose stages up to routing were 7959b87's, is the top that 8de9f13 builds. With that start:

================================================================== ==========================================
``signoff run signoff/ppg_top_eco.toml --only frozen``             result
================================================================== ==========================================
on this checkout's top                                             PASS, 4 of 4 (netlist, placement, pins,
                                                                   outline, 0 changes each)
on a copy of the top with ``_12295_`` moved by one site            FAIL: ``placement: 1 changes: _12295_
                                                                   (was 247.05 112.59 R0, is 247.104 112.59
                                                                   R0)``
================================================================== ==========================================

Both runs read release 1.0's tile views for the macro (``-D tile_views=build/ppg_top/tile``), since
the ECO tile's views were not written; the check compares the top's own database alone. A top built
at another thread count was not tried.

``scripts/eco_frozen.py`` listed every start cell that the ECO tile lacked or had moved under one
reason. The ECO's stages now record each start cell that they sweep, resize or legalize, and the
script holds the final DEF to those records. On the ECO build of this session (stages as in run 28,
setup still -85.3 ps at the final stage) it wrote 156 cells: 133 swept in the patch (131 after the
rewiring, two scan hold buffers after the restitch) and 23 resized by setup repair and legalized at
their new width; the hold stage changed no start cell. ``make eco-frozen-fails`` moved the untouched
start cell ``_26303_`` by one site in a copy of the final DEF, and the script failed:

::

    _26303_ moved with no record: (93906 99360) N at the start, (93960 99360) N in the final DEF
    eco_frozen.py: FAIL, 1 problem above, build/ppg_tile_eco/frozen_case/frozen.toml not written

Not run
-------

``make signoff`` as a whole was not run: it builds and signs off release 1.1's ECO tile, whose layout
still misses setup (run 28). The scan shift through the ECO tile, ``make checks-eco`` and a sign-off
of either release 1.1 configuration were not run.
