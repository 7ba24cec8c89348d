Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS (hold at FF where the run
has a fast corner), in ps. Overflow is the global router's, DRC the detailed router's count. Runs 06
and 07 are the tile's sign-off runs, which gave SIGNOFF PASS; run 08 is the top's first full sign-off,
run 09 the top's first SIGNOFF PASS, and run 10 the layout that ``make signoff`` rebuilt exactly from a
clean checkout in run 13. Run 24 is release 1.0, and repeated run 23 to the last digit. The drop at
each tile placement is tabled for run 17 in ``17_placement_ir.rst``, for run 24 in
``24_placement_ir.rst`` and for run 30 in ``30_placement_ir.rst``. Runs 25 and 26 are the first passes of release 1.1's ECO
of the tile (run 25's figures are the flow's extraction after routing, run 26's are at repair, before
routing). Run 29 laid the top out again with the credit ports on the notches' east walls and missed
the skew through the hierarchy in ``make checks``; run 30, its ECO stage again on a measured delay
step, gives the README's figures for the top (the tile's are run 29's, equal to run 24's). A run
without a commit ran on changes that were not committed as they stood.

=== ======================================== ======= ====== ===== ====== ======== ==== ======== ====== ==================================
run level and stage                          commit  WNS    TNS   hold   overflow DRC  area um2 cells  record
=== ======================================== ======= ====== ===== ====== ======== ==== ======== ====== ==================================
01  encoder, synthesis alone                 f27e769 +152.1                            1,004    6,678  ``01_encoder_first_synthesis.rst``
02  tile, synthesis per marker depth         645ee6c                                   4,025    27,459 ``02_tile_first_synthesis.rst``
03  tile, detailed placement                 645ee6c +5.9   0     +29.6  0             4,839    32,640 ``03_tile_placement.rst``
04  tile, routed, full sign-off              0fc9e88 +5.4   0     +9.2   0        0    5,014    33,894 ``04_tile_routed_signoff.rst``
05  top, placement and trial IR              4e3e897 +9.3   0     +38.8                2,320    16,324 ``05_top_placement_trial_ir.rst``
06  tile, routed, sign-off pass              0fc9e88 +2.3   0     +10.6  0        0    5,120    34,297 ``06_tile_clock_route_runs.rst``
07  tile, credit pin on M6, sign-off         dfe409f +5.0   0     +7.0   0        0    5,047    33,652 ``07_tile_credit_pin.rst``
08  top, routed, full sign-off               271f304 -15.5  -24   -37.4  0        0    3,031    19,563 ``08_top_first_full_pass.rst``
09  top, ECO stage, sign-off pass            c7136e3 +10.8  0     +9.5   0        0    3,098    19,818 ``09_top_clock_held_eco.rst``
10  top, ECO margin at tiles, pass           0337864 +12.1  0     +3.7   0        0    3,097    19,810 ``10_top_tile_input_margin.rst``
11  top, pair buffers BUFx12f, fail          4968a28 +6.6   0     +0.8   0        0    3,232    19,814 ``11_top_tile_load_buffers.rst``
12  top, second ECO round, LVS fail          4968a28 +10.2  0     +1.4   0        0    3,233    19,827 ``12_top_eco_second_round.rst``
13  both, make signoff, clean clone          0337864 +12.1  0     +3.7   0        0    3,097    19,810 ``13_clean_make_signoff.rst``
14  tile, input bound in SDC, set aside      none    -8.2   -9    +12.7                5,311    37,490 ``14_tile_input_bound_in_sdc.rst``
15  tile, input bound, margin 15, set aside  none    +0.3   0     +1.9                 5,200    35,991 ``14_tile_input_bound_in_sdc.rst``
16  top, pin buffers and leaves, to route    none    +10.1  0     +10.1  0             3,406    22,840 ``16_top_pin_buffers_trial.rst``
17  top, pin buffers, leaves, derated views  a0af561 +10.1  0     +9.6   0        0    3,419    23,024 ``17_top_tile_boundary.rst``
18  tile, swaps to 12 ps, sign-off pass      a0af561 +12.1  0     +7.0   0        0    5,087    35,041 ``18_tile_swaps_to_12ps.rst``
19  top, ECO writes before extraction, open  a0af561 +10.1  0     +9.6   0        0    3,419    23,024 ``19_top_eco_patches.rst``
20  top, register root on a trunk copy, pass 55111ec +2.9   0     +9.7   0        0    3,425    23,092 ``20_top_register_root_copy.rst``
21  top, SLVT trunk, trial of the flow       none    +7.8   0     +9.3   0        0    3,434    23,222 ``21_top_slvt_trunk.rst``
22  both, make signoff, clean clone          20ef167 +10.7  0     +8.9   0        0    3,422    23,049 ``22_clean_make_signoff.rst``
23  both, make signoff, clean clone          30f0ebb +11.6  0     +9.4   0        0    3,438    23,271 ``23_clean_make_signoff.rst``
24  both, release 1.0, clean clone           2396db4 +11.6  0     +9.4   0        0    3,438    23,271 ``24_release_1_0.rst``
25  tile ECO, routed, setup repair crashed   none    -43.9  -296  +14.2  0        0    5,210    36,166 ``25_tile_eco.rst``
26  tile ECO, clock chain, route stopped     none    +25.1  0     +15.0           2852 5,198    36,020 ``25_tile_eco.rst``
27  both, release 1.0 record, 1.1 checks     bc2ed90 +11.6  0     +9.4   0        0    3,438    23,271 ``25_tile_eco.rst``
28  tile ECO, registered mask, routed        f6be058 -85.4  -1283 +10.3  0        0    5,225    36,193 ``25_tile_eco.rst``
29  tile ECO again, stage records           bd4e714 -85.3  -1150 +15.0  0        0                    ``29_credit_pins.rst``
29  both, credit pins on notch walls, fail   7959b87 +6.3   0     +9.9   0        0    3,454    23,412 ``29_credit_pins.rst``
30  top, balance on a measured step, pass    8de9f13 +6.1   0     +10.0  0        0    3,451    23,376 ``29_credit_pins.rst``
=== ======================================== ======= ====== ===== ====== ======== ==== ======== ====== ==================================
