# Organdy-PPG

Organdy-PPG is the pattern generator of an eight-lane 1.6T BERT ASIC in ASAP7 at 1.125 GHz. Each of
eight lane tiles (`ppg_tile`, hardened once and placed eight times) sends an RS(544,514)-encoded,
Gray-mapped and 1/(1+D) precoded PAM4 stream of 100 symbols per cycle to its SerDes lane, from PRBS13,
PRBS31 or a user template, with lane-unique alignment markers. The top (`ppg_top`) holds the 64-bit host
packet port and its clock crossing, the template in two 256 x 128 SRAMs, the pacer and the 208-bit
broadcast stream to the tiles.

![routed lane tile](runs/ppg_tile_final.png)

The routed lane tile (run 07): an L of 104.2 um with the south-east notch kept free for the SerDes TX
control block, M5 and M6 power straps, the 200 output pins along the south edge west of the notch.

![routed top](runs/ppg_top_final.png)

The routed top (run 13, the same layout as run 10): eight tiles in a row with their notches open to the south edge, the top's
logic and both SRAMs in the centre column, the broadcast strip and hubs along the north.

## Targets and measured figures

Both levels are signed off by the project's sign-off command: `signoff run signoff/ppg_tile.toml`
gives SIGNOFF PASS (run 07, flow of commit dfe409f, tile RTL unchanged since 0fc9e88), and
`signoff run signoff/ppg_top.toml` gives SIGNOFF PASS (run 10, flow of commit 0337864). The
project's own checks (`make checks`) are listed in the table with their results; what they still
miss is under "What is open".

| target | specification | measured | run, commit |
|---|---|---|---|
| tile cells, first synthesis | about 27,000 | 27,459 at `MARKER_SYMBOLS` 32 | 02, 645ee6c |
| top cells, own logic | about 11,000 | 13,493 (tiles as black boxes) | CI early synthesis, d6287e2 |
| `clk_core` setup at SS, tile routed | 888.9 ps, 5% OCV | +5.0 ps | 07, dfe409f |
| hold at FF, tile routed | 0 ps or more | +7.0 ps | 07, dfe409f |
| tile clock skew, insertion delay | at most 80 ps, at most 250 ps | 58 ps, 227 ps | 07, dfe409f |
| tile utilization of the L | 52% | 55.4% of the L's rows at the final layout, 51.4% at placement (`make checks`) | 07, dfe409f |
| tile static IR drop at virus power | 0.4% (tile share) | 0.27% | 07, dfe409f |
| tile power, virus and sustained PRBS31, TT | virus above PRBS31 | 34.4 mW and 28.7 mW (`make power-compare`, layout b of run 07) | 07, 03656db |
| SLVT share, tile | at most 32% | 19.3% (`make checks`, layout b of run 07) | 07, bfee32f |
| tile DRC and LVS | none beyond a stock block's | 0 router violations, DRC and LVS pass | 07, dfe409f |
| coverage, tile bench | 90% lines and branches | 100% lines, 99.2% branches | 07, dfe409f |
| coverage, top bench | 90% lines and branches | 99.7% lines, 98.2% branches | bench run, 03656db |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | 07 and bench run, 03656db |
| symbols per credit | 20 | 20 | 07, dfe409f and 08 |
| broadcast to SerDes latency | at most 10 cycles | 8 | 07, dfe409f |
| latency spread over tiles | 0 | 0 | top bench, 03656db |
| top setup at SS, routed | 888.9 ps, 5% OCV | +12.1 ps (centre column); recovery +2.8 ps on `rst_core_n` | 10, 0337864; 13 |
| top hold at FF, routed | 0 ps or more | +10.2 ps | 10, 0337864; 13 |
| top slew | at most 320 ps | 296.8 ps at worst, 0 pins over | 10, 0337864; 13 |
| skew through the hierarchy | at most 100 ps | 88.3 ps at SS, 95.0 ps at FF (`make checks`) | 10, 0337864; 13 |
| flat timing through the hierarchy | 0 ps or more | setup -3.0 ps at SS into u_tile_2 (`make checks`, pending); hold +7.0 ps at FF | 10, 0337864; 13 |
| SLVT share, top | at most 32% | 0.5% (`make checks`) | 10, 0337864; 13 |
| top static IR drop at virus power | 2.0% | passed in sign-off; 1.64% on VDD at the tile pins (`make checks`) | 10, 0337864; 13 |
| drop at each tile placement, 1.25 times virus power | at most 3% | worst 2.37% (u_tile_3, VDD) | 10, 0337864; 13 |
| scan shift through every chain | all chains | tile 4 of 4, top 36 of 36, no mismatch | 10, 0337864; 13 |
| top DRC and LVS, routed | none beyond a stock block's | 0 router violations, DRC and LVS pass | 10, 0337864; 13 |

## RTL freeze

The RTL is frozen at commit 504a312, the last that changed `rtl/`. The misses below are the layout's,
and none of them calls for an RTL change. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message. CI measures coverage at both levels.

## What is open

- Flat timing through the hierarchy misses setup by 3.0 ps at SS (TNS -3.8 ps) on a broadcast path
  from `u_bcast_hub_west` into `u_tile_2`, which the top's sign-off passes through the tile's view.
  The view's setup times are scalars, taken with sharp edges at the tile's pins, so the top's
  repair does not see that the BUFx4 pair buffers drive the pins slowly (the tile's own input buffer
  then takes 98 ps). The ECO gives the paths into the tiles 60 ps of margin, which took the miss
  from -19.4 ps (run 09) to -3.0 ps. Making the pair buffers BUFx12f at the ECO (runs 11 and 12)
  met the timing but left one slew miss, and with a second ECO round the stream lost two M2 wires
  where KLayout joined paths with short end segments (LVS `gds/wires`); that flow was set aside
  (see runs 11 and 12). The miss stands in `signoff/pending`.
- The thinnest sign-off margin is recovery on `rst_core_n`, +2.8 ps at SS: the reset's input budget
  counts from the mean arrival of the top's registers, which wait for the tiles, and its one-period
  bound ignores the capture clock.
- The ECO stage sets the tiles' margin as setup uncertainty on their clock pins, which also drops
  the clock's 8 ps of hold uncertainty at those pins in that session, so the ECO repairs hold into
  the tiles without it. Sign-off, which reads the SDC alone, reads hold +10.2 ps at FF.
- Skew through the hierarchy is 95.0 ps at FF against 100 ps. The trunk's wire takes about the
  same time at both corners while the cells are faster at FF, so the tiles stand about 55 ps later
  relative to the top's registers at FF than at SS; a trunk with more, shorter stages would narrow
  that.
- Two top mutants survive (28 of 30 caught, above the bar): a stuck-at-1 on tile 7's tag parity check,
  which no input of the top can reach since the top always sends good parity (the tile bench catches
  it), and an address bit of the template reader's stale-slot marks, which only delays a
  `TEMPLATE_WRITE` response by a few cycles, for which the specification gives no bound.
- The tile's hold margin is 7.0 ps at FF alone. Flat timing reads no hold miss inside the tiles.

## Use

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.11, with the ASAP7 kit
and the OpenROAD flow scripts' ASAP7 platform files at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after a check of the tools |
| `make ci` | model self-checks, both benches with coverage and mutants under `signoff`, the four-state reset check, the tile flow through global placement with its floorplan check, and `signoff run --early` on both levels |
| `make model` | regenerates the bench vectors in `tests/cases/` |
| `make tile` | the tile from RTL to GDS and its views in `build/ppg_tile/` |
| `make top` | the top from RTL to GDS in `build/ppg_top/`, from the routed tile's views |
| `make signoff` | both levels to GDS, `signoff run` on each, the scan shift through every chain of both levels, and `make checks` |
| `make checks` | the project's own checks: flat timing and skew through the hierarchy, SLVT share per level, utilization of the tile's L, drop at each tile placement |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, the per-placement drop and the virus activity in `build/handoff/` |
| `make power-compare` | the routed tile's power under the virus and under the sustained PRBS31 workload |
| `scripts/scan_shift.sh DB [DB ...]` | scan shift simulation through every chain of a level and its macros |

Stages depend on content stamps of their sources (`build/stamps/`), so a fresh checkout over an old
`build/` folder rebuilds only what its changes reach.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.
