include = ["signoff/ppg_top.limits.toml", "signoff/ppg_top.sources.toml"]
design = "build/eco/ppg_top.json"
patience = 3

# The top is the top of the commit that flow/reference.mk names, with the credit ports on the
# notches' east walls, and its GDS is streamed again with the ECO tile's. The top's and the
# tile's builds are variables, so that a partial run can read another build.
[vars]
top_build = "build/ppg_top"
top_reference = "build/reference/build/ppg_top"
tile_build = "build/ppg_tile_eco"
tile_views = "build/ppg_tile_eco/views"
tile_report = "build/signoff/ppg_tile_eco/report.json"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "build/ppg_top_eco/6_final.gds"

# The start is the reference commit's own top, rebuilt from an archive of that commit in a
# folder of its own.
[frozen]
start = "$top_reference/6_final.def"
keep = ["netlist", "placement", "pins", "outline"]
reason = "release 1.1 changes the tile alone, and the top keeps the netlist, placement, pins and outline of the reference commit's own build"

[[mode]]
name = "func"
sdc = ["constraints/ppg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppg_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ppg_tile"
lef = "$tile_views/ppg_tile.lef"
gds = "$tile_build/6_final.gds"
lib = { slow = "$tile_views/ppg_tile_ss.lib", typical = "$tile_views/ppg_tile_tt.lib", fast = "$tile_views/ppg_tile_ff.lib" }
report = "$tile_report"

# raw resets reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "asserted asynchronously at the chip's pins; each domain releases them through its own reset synchronizer"

# host port FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.read_gray", "u_host_rx.write_gray", "u_host_tx.read_gray", "u_host_tx.write_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage ppg_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_host_rx.entry", "u_host_tx.entry"]
to = ["u_host_rx.word_data", "u_host_rx.word_last", "u_host_tx.host_out_data", "u_host_tx.host_out_last"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written and unchanged since"

# each domain's reset state into the other domain's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_alive"]
reason = "the core side's reset state, a level that releases the host side's link and reaches it only through the two stages of a ppg_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the flow after synthesis"

# Power is taken from the bench's virus run, named by its plusargs, and timed over the window
# that the run marks. The drop is fed at the bumps, on the M9 straps under each pad, from the
# included sources file.
[power]
workload = "+test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
