kind = "block"
kit = "asap7"
cells = 42000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 2.5

[[goal]]
figure = "die_area_um2"
min = 15600
max = 15700

[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
