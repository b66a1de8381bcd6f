kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power of the requirements at 800 MHz, scaled to 900 MHz
[power]
macro_mw.fakeram7_256x256 = 6.75

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["op_*", "kv_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "win_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["func", "bist"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_token"
max = 256

[[goal]]
figure = "bench_window_cycles_per_token"
max = 8

# OUTLINE
# The 800 MHz grade's outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 114100
