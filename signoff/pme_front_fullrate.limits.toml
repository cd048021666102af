# Front end partition of the full-rate derivative: unpack, cell index, weights and gradient unit.

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline frozen at the derivative's RTL freeze: die 26.256 x 256.080 um, sized at 54% utilization.
[[goal]]
figure = "die_area_um2"
min = 6723.1
max = 6724.2
