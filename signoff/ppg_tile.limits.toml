# Organdy-PPG lane tile: the specification's limits (one layout, placed eight times)
kind = "block"
kit = "asap7"

# planned size about 27,000 cells; ceiling twice that, since synthesis settings alone move the count by half
cells = 54000

[limits]
# 3.0 % at 1.25 x power-virus power, shared 0.5 % tile + 2.5 % top; judged at virus power: 0.5 / 1.25
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clk_core 1.125 GHz at SS 0.63 V 100 C; scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# sustained throughput: 20 RS symbols (200 bits) for every credited cycle, lowest lane
[[goal]]
figure = "bench_symbols_per_credit"
min = 20

# line rate at the SerDes credit of 17 in 18 cycles
[[goal]]
figure = "lane_line_rate_gbps"
value = "bench_symbols_per_credit * 10.0 * 17.0 / 18.0 / period_clk_core_ns"
min = 212.4

# broadcast ingress to SerDes port, credit every cycle
[[goal]]
figure = "bench_bcast_latency_cycles"
max = 10

# outline at RTL freeze: the L (notch a third of the side) at 52% utilization of the frozen
# netlist's placed cell area gives a 104.2 um bounding square, 10,862 um2; one 0.54 um step of
# growth is allowed
[[goal]]
figure = "die_area_um2"
max = 11000
