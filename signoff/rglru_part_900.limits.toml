kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro powers of the requirements at 800 MHz, scaled to 900 MHz
[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_256x32 = 1.6875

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

# OUTLINE
# The 800 MHz grade's outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 15100
