# Bank slice partition of the full-rate derivative: four weighting lanes, four instances at the top.

kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }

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

# Outline frozen at the derivative's RTL freeze: die 236.952 x 122.040 um, sized at 52% utilization.
[[goal]]
figure = "die_area_um2"
min = 28917.1
max = 28918.2
