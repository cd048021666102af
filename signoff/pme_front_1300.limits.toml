# Front end partition at the 1.3 GHz speed grade: unpack, cell index, weights and gradient unit.

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power scaled from the 1.2 GHz estimate by 1300/1200.
[power]
macro_mw = { fakeram_256x64 = 1.63 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline frozen at the grade's RTL freeze: die 27.984 x 244.200 um, sized at 54% utilization.
[[goal]]
figure = "die_area_um2"
min = 6833.3
max = 6834.1
