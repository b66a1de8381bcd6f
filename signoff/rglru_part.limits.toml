kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# OUTLINE AT RTL FREEZE
# 56% utilization of the frozen netlist's placed cells, taps and macros, about 2:1
[[goal]]
figure = "die_area_um2"
max = 15100
