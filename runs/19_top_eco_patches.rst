Top, ECO stage writing the database before extraction
=====================================================

Run 17's sign-off failed ``routing`` and ``drc`` on the router's patches (minimum area, corner
spacing), which the ECO stage's second round lost: it extracted the routed design before writing
the database, and extraction drops the patches. With commit a0af561 the stage writes the database
after each round's route and before its extraction. This run ran the ECO stage again on run 17's
``8_route.odb``, then the final stage and the stream.

Both rounds repeated run 17's figures to the last digit (first round routed: setup +3.5 ps, hold
-16.7 ps; second round: setup +10.1 ps, hold +9.6 ps, 0 router violations), and the final stage read
the same timing, since it extracts after writing the database too.

``signoff run signoff/ppg_top.toml --record``: SIGNOFF OPEN, 28 checks passed, open: slack (the two
rows of ``signoff/pending``). ``routing`` passes (6 of 6) and ``drc`` passes (3 of 3). Slack is run
17's: setup -11.8 ps at SS from ``serdes_credit_5`` into u_tile_5, -10.6 ps from ``serdes_credit_4``,
recovery -8.1 ps on ``rst_core_n``; +10.4 ps between registers across the tiles' pins; hold +9.8 ps
at FF. The recorded figures equal run 17's.

``make checks`` on this run's sign-off layout and parasitics gave run 17's figures again and passes:
flat timing +5.8 ps at SS and +7.0 ps at FF, skew through the hierarchy 76.6 and 96.5 ps, the views
at least 4.0 ps stricter than flat timing at every tile pin at SS and 5.9 ps at every input at FF,
SLVT 18.2% and 0.9%, the L at 51.03% at placement, drop 2.367% at worst. The scan shift was not run
again: the netlist is run 17's, on which it passed.
