# Bank slice partition at the 1.3 GHz speed grade, four instances at the top.

kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power scaled from the 1.2 GHz estimates by 1300/1200.
[power]
macro_mw = { fakeram_256x64 = 1.63, fakeram_256x128 = 2.71 }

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

# Outline frozen at the grade's RTL freeze: die 224.208 x 116.100 um, sized at 52% utilization.
[[goal]]
figure = "die_area_um2"
min = 26030.0
max = 26031.1
