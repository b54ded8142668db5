kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # twice the estimate of 105,000 cells, a ceiling for synthesis

[limits]
ir_drop_pct = 1.6              # 2% of 1.2 V at 1.25 times the cost-pass power, taken at the workload's own power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# REGISTER RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# TEST CLOCK
[[timing.clock]]
name = "jtag_tck"
modes = ["func", "bist", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# PIXEL INPUT
[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# COST OUTPUT
[[timing.port]]
name = ["cost_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
load_ff = 50.0

# REGISTER RING
[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"

# TEST PORT
[[timing.port]]
name = ["jtag_*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"

# SCAN
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_pixel"
max = 4.0

[[goal]]
figure = "bench_hist_cycles_per_beat"
max = 1.0

[[goal]]
figure = "rebuild_budget_ratio"
value = "bench_rebuild_cycles / (4096.0 / bench_engine_columns + 300.0)"
max = 1.10

# OUTLINE
# Fixed at the RTL freeze: die 3,067.68 x 2,044.98 um (3:2), 62% starting utilization after the scan swap
[[goal]]
figure = "die_area_um2"
max = 6274000.0
