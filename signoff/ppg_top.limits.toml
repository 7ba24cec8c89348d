# Organdy-PPG top: eight lane tiles, template SRAMs, host port, broadcast; the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic about 11,000 cells (tiles and SRAMs aside); ceiling twice that
cells = 22000

[limits]
# 3.0 % at 1.25 x power-virus power, shared 0.5 % tile + 2.5 % top; judged at virus power: 2.5 / 1.25
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# template SRAMs: 5 mW each (estimate, abstract model)
macro_mw.fakeram_256x128 = 5.0

[timing]
# longest bound on a clk_host / clk_core crossing or an asynchronous input: one clk_core period
max_delay_ns = 0.8889

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# host packet port, on clk_host
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SerDes credit in, SerDes data out, and every other functional port, on clk_core
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_credit"
min = 20

[[goal]]
figure = "lane_line_rate_gbps"
value = "bench_symbols_per_credit * 10.0 * 17.0 / 18.0 / period_clk_core_ns"
min = 212.4

[[goal]]
figure = "bench_bcast_latency_cycles"
max = 10

# equal in all tiles
[[goal]]
figure = "bench_bcast_latency_spread_cycles"
max = 0

# outline at RTL freeze: eight tiles in a row on channels of at most 10 um, the centre column with
# both SRAMs, the broadcast strip and the port band: 127,564 um2 bounding box, with room for the
# tile's one allowed step
[[goal]]
figure = "die_area_um2"
max = 128500
