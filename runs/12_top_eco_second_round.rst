Top, ECO with stronger pair buffers and a second round
======================================================

This run (commit 4968a28) kept run 11's change, the pair buffers at the tiles' pins made
BUFx12f, and let the ECO stage repair and route a second time when its first route leaves a
slew, capacitance, setup or hold miss. It ran on run 09's routed layout, as runs 10 and 11 did. The
machine also ran ``make signoff`` on a clean checkout at the same time, so the stage's time (4,604
s) is not comparable with run 09's.

ECO rounds
----------

The first round was run 11's: the same balance, swap and repairs, the same route (0 violations),
and the same miss, ``tile_load_buffer_497/A`` over the slew limit. The second round found 8 slew
misses with the 20% margin, inserted 4 buffers on 8 nets, resized 1 cell and inserted 9 hold
buffers (15 cells new, moved or resized, 24 nets). Its route stayed at 27 violations for several passes
and ended at 0.

============================== ======= ======= ====== ======== ===== ========= ======== ======
stage                          WNS ps  TNS ps  hold   overflow DRC   area um2  cells    time s
============================== ======= ======= ====== ======== ===== ========= ======== ======
9_eco, first round, routed     +6.6    0       +8.8                  3,232     19,814
9_eco, second round, routed    +10.2   0       +9.4            0     3,233     19,827   4,604
9_final, extracted             +10.2   0       +1.4                  3,233     19,827   55
============================== ======= ======= ====== ======== ===== ========= ======== ======

In the ECO's session setup is read with the tiles' 60 ps margin. The hold there reads 8 ps better
than in the final stage: the setup uncertainty set on the tiles' clock pins for the repair replaces
the clock's uncertainty at those pins, hold's 8 ps with it, so the ECO repaired hold into the tiles
without its uncertainty. Sign-off, which reads the SDC alone, judges that hold (below).

Skew through the hierarchy in the flow's report: 79.9 ps at SS and 86.7 ps at FF; the tiles'
offsets from the mean of the top's registers -32.9 to -9.4 ps at SS and +23.1 to +35.7 ps at FF.

The stream's log check failed on two KLayout warnings, ``Joining path (or parts of it) because of
short-edged begin or end segments`` on M2. The GDS was whole; the check now passes those warnings,
and it removes the GDS when it fails, since the failed check had left the file in place for the
next make to take as done. With only that line of ``flow/ppg_top.mk`` changed, the earlier stages'
products were touched in order so that make would not rebuild them; sign-off ran on the GDS that
the stream had written.

Sign-off
--------

``signoff run signoff/ppg_top.toml`` failed at LVS and was stopped before DRC:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at
              477.654 42.507 um, on M2 at 501.594 44.433 um

These are the two wires that KLayout's warnings named: joining the paths lost them, so the
warning is not harmless, and the stream's check does not pass it. The groups that ran before LVS
passed, electrical and slack among them. The cause in the routed wires was not traced in this
session, and the own checks were not run on this layout.

With no time left for another route and sign-off, the ECO stage went back to its content at
commit 0337864 (run 10), whose layout is signed off and which ``make signoff`` rebuilt from a clean
checkout (run 13). The stream check's removal of a failed GDS stays. Stronger pair buffers and the
second ECO round are left for the next pass, together with the joined paths.
