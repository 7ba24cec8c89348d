# Organdy-PPG

Organdy-PPG is the pattern generator of an eight-lane 1.6T BERT ASIC in ASAP7 at 1.125 GHz. Each of
eight lane tiles (`ppg_tile`, hardened once and placed eight times) sends an RS(544,514)-encoded,
Gray-mapped and 1/(1+D) precoded PAM4 stream of 100 symbols per cycle to its SerDes lane, from PRBS13,
PRBS31 or a user template, with lane-unique alignment markers. The top (`ppg_top`) holds the 64-bit host
packet port and its clock crossing, the template in two 256 x 128 SRAMs, the pacer and the 208-bit
broadcast stream to the tiles. Release 1.1, in progress, adds symbol error insertion to the tile
(`ERROR_INSERT`, for the error detector's bring-up) as a functional ECO of release 1.0's routed tile.

![routed lane tile](runs/ppg_tile_final.png)

The routed lane tile (run 18, the layout of run 07 with its final threshold-voltage swaps taken to
12 ps): an L of 104.2 um with the south-east notch kept free for the SerDes TX control block, M5 and
M6 power straps, the 200 output pins along the south edge west of the notch.

![routed top](runs/ppg_top_final.png)

The routed top (run 30, commit 8de9f13): eight tiles in a row with their notches open to the south
edge, the top's logic and both SRAMs in the centre column, the broadcast strip and hubs along the
north.

![drop map of the top](runs/ppg_top_ir.png)

Static drop at virus power in the top (run 30, `make ir-map` in `make handoff`), VDD above VSS, with
each tile's drop at its pins and the worst placement on each net framed in red (u_tile_3 on VDD,
u_tile_1 on VSS). The per-placement table is `runs/30_placement_ir.rst`.

## Targets and measured figures

Both levels are signed off at commit 8de9f13: release 1.0's tile and the top laid out again with the
credit ports on the notches' east walls (section The current top). Run 29 rebuilt the tile, whose
sources are unchanged since release 1.0, in an empty `build/` folder, and `signoff run
signoff/ppg_tile.toml` gave SIGNOFF PASS with run 24's figures to the last digit. Run 30 built the
top of 8de9f13 on run 29's routed top, and `signoff run signoff/ppg_top.toml` gave SIGNOFF PASS;
the scan shift through every chain, every own check (`make checks`), `make handoff` and `make
handoff-check` passed on that build. `make signoff` as a whole was not run, since it also builds and
signs off release 1.1, whose ECO tile misses setup. The figures below are runs 29 and 30's unless
the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile cells, first synthesis | about 27,000 | 27,459 at `MARKER_SYMBOLS` 32 | 02, 645ee6c |
| top cells, own logic | about 11,000 | 13,493 (tiles as black boxes) | CI early synthesis, d6287e2 |
| `clk_core` setup at SS, tile routed | 888.9 ps, 5% OCV | +12.1 ps | 29, 8de9f13 (run 18's figures to the last digit) |
| hold at FF, tile routed | 0 ps or more | +7.0 ps | 29, 8de9f13 |
| tile clock skew, insertion delay | at most 80 ps, at most 250 ps | 58 ps, 227 ps | 29, 8de9f13 |
| tile utilization of the L, at placement | 52% within one point | 51.03% of the L's rows at placement (`make checks`); 55.17% at the final layout, reported only | 29, 8de9f13 |
| tile static IR drop at virus power | 0.4% (tile share) | 0.27% | 29, 8de9f13 |
| tile power, virus and sustained PRBS31, TT | virus above PRBS31 | 33.7 mW (run 29) and 28.7 mW (`make power-compare`, layout b of run 07) | 29 and 07 |
| SLVT share, tile | at most 32% | 18.2% (`make checks`) | 30, 8de9f13 |
| tile DRC and LVS | none beyond a stock block's | 0 router violations, DRC and LVS pass (DRC on sampled windows, see below) | 29, 8de9f13 |
| coverage, tile bench | 90% lines and branches | 100% lines, 99.2% branches | 29, 8de9f13 |
| coverage, top bench | 90% lines and branches | 99.7% lines, 98.2% branches | 30, 8de9f13 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | 29 and 30, 8de9f13 |
| symbols per credit | 20 | 20 | 30, 8de9f13 |
| broadcast to SerDes latency | at most 10 cycles | 8 in the top bench; 9 observed from the tiles' pins, 10 from the issue register (`make bcast-probe`) | 30, 8de9f13 |
| latency spread over tiles | 0 | 0, observed at the tiles' pins (`make bcast-probe`) | 30, 8de9f13 |
| `TEMPLATE_WRITE` response time | the Interface document's bound | 22.0 ns against 24.7 ns (`PACE_SKIP` 0), 24.0 ns against 25.6 ns (18) | top bench, a0af561 |
| credit pins reachable from the notches | `serdes_credit_N` reached from inside notch N | 1,820 pins routed with no violation, each credit pin from inside its notch (`make handoff-check`) | 30, 8de9f13 |
| top setup at SS, routed | 888.9 ps, 5% OCV | +6.1 ps between registers (`u_template_reader` into `u_bcast_issue`); recovery +79.7 ps on `rst_core_n` | 30, 8de9f13 |
| top hold at FF, routed | 0 ps or more | +10.0 ps | 30, 8de9f13 |
| top slew | at most 320 ps | no pin over its limit; the tiles' pins within their 40 ps bound (21.9 ps at worst) | 30, 8de9f13 |
| skew through the hierarchy | at most 100 ps | 92.2 ps at SS, 74.8 ps at FF (`make checks`); run 29's layout, balanced on the old step, had 101.7 ps at SS | 30, 8de9f13 |
| flat timing through the hierarchy | 0 ps or more | setup +6.1 ps at SS, hold +7.0 ps at FF in both modes, shift setup +494.6 ps (`make checks`) | 30, 8de9f13 |
| tile pins, views against flat timing | the views no kinder than flat timing | worst +23.6 ps through the views and +30.0 ps flat at SS; the views at least 4.2 ps stricter than flat at every pin at SS and 5.7 ps at every input at FF (`make checks`) | 30, 8de9f13 |
| SLVT share, top | at most 32% | 2.2% (`make checks`) | 30, 8de9f13 |
| top static IR drop at virus power | 2.0% | passed in sign-off; 1.63% at worst (VDD) | 30, 8de9f13 |
| drop at each tile placement, 1.25 times virus power | at most 3% | worst 2.37% (u_tile_3, VDD) (`make checks`; the table is in the Integration document) | 30, 8de9f13 |
| top floorplan: outline, notches, pins | the specification's floorplan | no miss (`make top-check`), the credit pins on the notches' east walls | 30, 8de9f13 |
| scan shift through every chain | all chains | tile 4 of 4, top 36 of 36, no mismatch | 29 and 30, 8de9f13 |
| top DRC and LVS, routed | none beyond a stock block's | 0 router violations, DRC and LVS pass (DRC on sampled windows, see below) | 30, 8de9f13 |
| outline, bounding box | tile at most 11,000 um2, top at most 128,500 um2 | 10,862 um2 and 127,564 um2 | 30, 8de9f13 |

Estimates: hold into the SRAMs and every SRAM path of the top rest on the SRAM's typical-only timing
view (timed at every corner with a 10% derate), and the top's power and drop include 5 mW per SRAM
from its abstract model.

Not checked in full: sign-off's DRC runs the kit's deck on a random draw of windows, 36 of the
tile's 121 and 278 of the top's 1,386 in each run, and does not judge the markers of the rules that
stock blocks break too (12 or 13 rules in the tile, 19 in the top). Besides sign-off's own draw,
three more draws of the tile (`--seed` 2, 3 and 4) passed on run 23's layout, whose DEF and netlist
runs 24 and 29 repeated, and one more draw of the top (`--seed` 2) on run 30's; the windows that no
draw reached were not checked.
The kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no
device, and it reads the tile inside the top and the SRAMs as their pins only.

## Release 1.0

Release 1.0 is commit 2396db4: the RTL frozen at 504a312, the flow and constraints of commit 7e1dc05,
and the records up to run 23. It was made by run 24 (`runs/24_release_1_0.rst`), on a clean checkout
with an empty `build/` folder and HOME:

    make signoff TOP_CPUS=7-14 TOP_THREADS=8 TILE_CPUS=7-14 CHECK_CPUS=12-14 BCAST_PROBE_CPUS=13-14
    make handoff
    make handoff-check
    signoff run signoff/ppg_tile.toml --release --out build/signoff/ppg_tile.release
    signoff run signoff/ppg_top.toml --release --out build/signoff/ppg_top.release

Both `--release` runs ended in SIGNOFF PASS. Release 1.0's top puts each `serdes_credit_N` on M7
across the east corner of notch N's ceiling, where it meets the notch along 52 nm only, and its
abstract obstructs every pin on the pin's own layer: no wire from inside a notch reaches its credit
pin (the router finds no access point, `runs/29_credit_pins.rst`). Its hand-off views are not fit
for a chip.

## The current top

The top of commit 8de9f13 corrects this. Each `serdes_credit_N` lies on M6 on notch N's east wall,
one track high, 1 um under the ceiling, and reaches 0.5 um into the block, so that the TX control
block's wire meets it running east on its track. A pin on the ceiling cannot be met from both sides:
over the tile the top has only M7, whose tracks run north, and the kit's shapes must be rectangles.
The abstract cuts every signal pin out of its own layer with 72 nm around it, and `make
handoff-check` routes a wire to every signal pin from outside the abstract. The ECO stage's clock
balance measures the step of one delay buffer on a trial that it undoes, in place of the mean delay
of the tree's own delay buffers. The tile is release 1.0's.

Run 29 built the tile and the top of commit 7959b87 (the credit ports moved) in an empty build
folder; the top passed sign-off but missed the skew through the hierarchy by 1.7 ps. Run 30 ran the
top's ECO stage again with 8de9f13 on run 29's routed top, which passed sign-off and every own
check, with the skew through the hierarchy at 92.2 ps. The figures of the table above are those
builds'.
The flow repeats at the thread counts that `flow/ppg_tile.mk` and `flow/ppg_top.mk` set (8 for the
top); other thread counts may give another layout, which needs a sign-off of its own.
`runs/29_credit_pins.rst` has the details.

## Release 1.1 (in progress, not signed off)

Release 1.1 adds `ERROR_INSERT` (address 0x05): the lane inverts bit 0 of `K` consecutive symbols,
from symbol `P`, of each of the next `N` codewords of one encoder, after the encoders and before Gray
mapping (the Interface document's section Error insertion). It is made as an ECO of release 1.0's
routed tile: release 1.0's RTL, benches and scripts stay as they are, so that make rebuilds its
databases, and the change is `eco/ppg_tile_rtl.patch` with the bench patches beside it, applied by
`make eco-source` to a copy in `build/eco/src`. The ECO's stages (`flow/eco.mk`, `flow/eco_*.tcl`)
start from `build/ppg_tile/6_final.odb` and write `build/ppg_tile_eco/`.

The ECO tile has its own sign-off configuration, `signoff/ppg_tile_eco.toml`, with the same limits
and a `[frozen]` table that keeps release 1.0's pins, pin order, outline and placement. Its
exceptions (`signoff/ppg_tile_eco.frozen.toml`) are written by `make eco-frozen` from the ECO
stages' own records of the start cells that they swept, resized or legalized, each cell with its own
reason, and the script fails on any other difference (`make eco-frozen-fails` shows it on a start
cell moved by hand). The top with the ECO tile is `signoff/ppg_top_eco.toml`. Its top is not release
1.0's but the current top, the top of the commit that `flow/reference.mk` names (8de9f13), and its
`[frozen]` table keeps that top's netlist, placement, pins and outline against the commit's own
build, which `make top-reference` makes from an archive of the commit in `build/reference/`. Made so
(run 30), the reference's DEF equals this checkout's byte for byte, `signoff run --only frozen`
passes (netlist, placement, pins and outline, 0 changes each), and it fails on a copy of the top with
one cell moved by a site (`placement: 1 changes: _12295_`).

Done so far: the function, its model and its tests pass (`make eco-bench`: tile 100% of lines and
99.3% of branches, 30 of 30 and 20 of 20 mutants; top 99.7% and 98.3%, 29 of 30 and 20 of 20; the
four-state reset check; run 27). The ECO's first pass (run 25) carried the changed registers' cones
into the routed tile and routed it with no violation, but missed setup by 43.9 ps on the insertion
mask's path into the merge flops (the flow's extraction, not a sign-off run), and reached no
violation only by routing every signal net again. The new clock gates now drive their flops through a
chain balanced to the registers' mean (`flow/eco_clock.tcl`, run 26), and the RTL patch registers the
mask a step ahead, with the benches unchanged and passing. Run 28 took both through the ECO to a
routed tile, which missed setup by 85.4 ps on the mask's next state, and the ECO build of run 29
gave the same figure. Neither 1.1 configuration has had a full sign-off run, and `make signoff`,
which builds and signs off the ECO as well, has not been run since it does. `runs/25_tile_eco.rst`
has the details.

## RTL freeze

The RTL is frozen at commit 504a312, the last that changed `rtl/`. The open items below are the
layout's and the checks', and none of them calls for an RTL change. From here on an RTL change needs
a reason from a report, a review finding or a failing test, named in its commit message. CI measures
coverage at both levels. Release 1.1's RTL change stands as `eco/ppg_tile_rtl.patch`, and `rtl/` stays
release 1.0's.

## What is open

Release 1.1, besides what its section above gives:

- Run 25's routed ECO tile missed setup by 43.9 ps on the insertion mask's path into the merge flops,
  with the new flops clocked about 38 ps after the merge flops. The mask is now registered one step
  ahead and the clock gates drive their flops through a chain balanced to the registers' mean, and
  the next ECO pass must show the slack. On that RTL the routed tile missed setup by 85.4 ps (run
  28, the flow's extraction): `advance` and the write's new fields enter the mask's next state at its
  start, and must instead select it at its end. A setup repair on the extracted database crashed the
  tool.
- The ECO route is not yet incremental: destroying only the touched nets' wires stalled near 3,100
  violations (2,852 in run 26), so run 25 destroyed every signal net's wires and kept the clock's.
- `signoff/ppg_tile_eco.frozen.toml` is written from the ECO build of run 29, whose layout misses
  setup; it must be written again from the final ECO layout.

The current layout (release 1.0's tile in the top of 8de9f13):

- `make signoff` as a whole has not been run since it took in release 1.1: its ECO tile misses setup,
  so it cannot pass. Runs 29 and 30 ran its release-1.0 parts one by one (tile and top to GDS, both
  sign-off runs, the scan shift, `make checks`), and `signoff run --release` was not run on them.
- The credit port stands on its notch's east wall, where the plan puts it on the notch's inner north
  edge: no pin on the ceiling can be met both from inside the notch and by the top's own wire (The
  current top, above).
- Skew through the hierarchy is 92.2 ps at SS against 100 ps (run 30; 101.7 ps in run 29, whose
  balance counted each delay buffer at the tree's own buffers' 25.3 ps where one in a chain gives
  17.7 ps).
- Setup between registers is +6.1 ps at SS (run 30), from the template reader into the issue register.
  The reset's recovery is +79.7 ps in sign-off.
- The recovery bound on the resets ignores the capture clock while the launch counts from the mean
  arrival of the registers, so any balance that moves those registers moves the reset's slack.
- The tile's hold margin is 7.0 ps at FF, on paths between neighbouring entries of the template
  buffer; a 22 ps hold margin in repair (run 14) added 1,757 buffers and cost 13 ps of setup.
- A timing view's output arc is the latest path, and the top reads it as the earliest too, so hold
  from the tiles' outputs is kinder through the views than flat; `make check-boundary` prints it
  without judging it, and flat timing's hold check covers those paths. The tile's views also take
  each output's load into its clock-to-output arcs twice (5 to 9 ps late at SS), which is pessimistic
  for setup; the top's hand-off models are written without that error.
- The top bench takes the broadcast latency from the pacer's schedule: sign-off's mutant runs simulate
  the top flattened, and a bench may not reach inside the design. `make bcast-probe` observes it at
  the tiles' pins in an Icarus run of the RTL, which forces the host command's collect enables to the
  RTL's own expressions to get past a simulator fault (the specification gives the details); for the
  same fault the four-state reset check sees no host data.
- Some design-review cases are covered only in part (the Design review document names each row's
  test): the benches run at `MARKER_SYMBOLS` 32 alone, the build's value, so the deepest marker
  template of DR-1 is not simulated; no record gives the encoder loop's slack at placement (DR-5);
  metastability after a reset's release (R2-2) is judged by sign-off's structural crossings check
  alone.
- One top mutant survives (29 of 30 caught): a stuck-at-1 on tile 7's tag parity check, which no
  input of the top can reach (the specification's Verification section gives the reasoning); the
  tile bench catches it.

## Use

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.11, with the ASAP7 kit
and the OpenROAD flow scripts' ASAP7 platform files at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after a check of the tools |
| `make ci` | model self-checks, both benches with coverage and mutants under `signoff`, the four-state reset check, the stream case, the broadcast probe on a bad copy of the RTL, the tile flow through global placement with its floorplan check, and `signoff run --early` on both levels; the same benches, checks and early runs for release 1.1's configurations |
| `make stream-case` | a hand-written DEF with short wire ends, on which the stream's check must fail as written and pass once `flow/def_wire_ends.py` has split them |
| `make model` | regenerates the bench vectors in `tests/cases/` |
| `make tile` | the tile from RTL to GDS and its views in `build/ppg_tile/` |
| `make top` | the top from RTL to GDS in `build/ppg_top/`, from the routed tile's views |
| `make signoff` | both levels to GDS, the ECO tile and the reference top, `signoff run` on each configuration of both releases, the scan shift through every chain, `make checks` and `make checks-eco` |
| `make checks` | the project's own checks: flat timing and skew through the hierarchy, the tiles' views against flat timing at every tile pin, SLVT share per level, utilization of the tile's L at placement, drop at each tile placement, the top's floorplan (`make top-check`), the broadcast probe |
| `make bcast-probe` | the broadcast latency and its spread, observed at the tiles' pins in an Icarus run of the top's RTL |
| `make ir-map` | the per-placement drop as a table and a picture of the top's drop map |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, the per-placement drop and the virus activity in `build/handoff/` |
| `make handoff-check` | reads the hand-off views back as the chip's top would, and routes a wire to every signal pin of the top's abstract from outside it, to each credit pin from inside its notch (`scripts/pin_access.tcl`) |
| `make port-margins` | the worst setup and hold slack of each port group at each corner, timed with sign-off's constraints and extraction of the top, for the Integration document |
| `make power-compare` | the routed tile's power under the virus and under the sustained PRBS31 workload |
| `make eco-source` | release 1.1: the patches in `eco/` applied to a copy of the sources in `build/eco/src` |
| `make eco-bench`, `make eco-xcheck` | release 1.1: both benches with coverage and mutants, and the four-state reset check, on the patched copy |
| `make eco-tile` | release 1.1: the ECO of the routed tile, stage by stage, into `build/ppg_tile_eco/` |
| `make eco-views`, `make top-eco-gds` | release 1.1: the ECO tile's views with early libraries, and the top's GDS streamed with the ECO tile |
| `make top-reference` | release 1.1: the tile and the top of the commit that `flow/reference.mk` names, built from an archive of it in `build/reference/`, as the start of the top's `[frozen]` check |
| `make eco-frozen`, `make eco-frozen-fails` | release 1.1: the tile's `[frozen]` exceptions written from the ECO stages' records of the start cells they swept, resized or legalized, and the same script seen to fail on a start cell moved by hand |
| `make checks-eco` | release 1.1: the own checks on the ECO tile in the top, with the views' hold against flat timing and every clock sink against release 1.0's range |
| `make power-compare-eco` | release 1.1: the power virus, sustained PRBS31 and the virus with insertion armed |
| `scripts/scan_shift.sh DB [DB ...]` | scan shift simulation through every chain of a level and its macros |

Stages depend on content stamps of their sources (`build/stamps/`), so a fresh checkout over an old
`build/` folder rebuilds only what its changes reach.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.
