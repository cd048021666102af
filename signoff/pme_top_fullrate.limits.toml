# Sussexite-PME top level of the full-rate derivative: four bank slices at four lanes, the front end and the top's own logic.

kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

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

# West: particles in

[[timing.port]]
name = ["particle_valid", "particle_data"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["particle_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]

# West: forces out

[[timing.port]]
name = ["force_valid", "force_data", "force_tag"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["force_ready"]
modes = ["func"]
input_ns = [0.0, 0.42]

# North: solver link

[[timing.port]]
name = ["density_valid", "density_data", "potential_ready"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["density_ready", "potential_valid", "potential_data"]
modes = ["func"]
input_ns = [0.0, 0.30]

# South: register port

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 0.33]

# Scan ports in functional mode, and every port in scan shift

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency, from the sustained workload of the top-level testbench

[[goal]]
figure = "bench_deposit_cycles_per_particle"
max = 4.0

# Full rate: each bank has its own lane, so gather takes one particle per 3 cycles

[[goal]]
figure = "bench_weighting_lanes"
min = 4.0

[[goal]]
figure = "bench_gather_cycles_per_particle"
max = 3.0

[[goal]]
figure = "gather_lane_cycles"
value = "bench_gather_cycles_per_particle * bench_weighting_lanes"
max = 12.0

[[goal]]
figure = "bench_gather_latency_cycles"
max = 25.0

# Solver link rates: the density stream at one beat per cycle, the potential at one per two

[[goal]]
figure = "bench_density_cycles_per_beat"
max = 1.0

[[goal]]
figure = "bench_potential_cycles_per_beat"
max = 2.0

# Outline frozen at the derivative's RTL freeze: die 536.160 x 268.080 um, 2:1, channels of 6 to 12 um.
[[goal]]
figure = "die_area_um2"
min = 143733.2
max = 143734.3
