# ============================================================================
# pme_front_fullrate.toml : sign-off of the front end of the full-rate derivative
# ============================================================================

include = "signoff/pme_front_fullrate.limits.toml"
# The design file is written by scripts/grade_designs.py from the
# derivative's source lists (make fullrate-designs), never by hand
design  = "designs/pme_front_fullrate.json"

[files]
synth = "build/fullrate/pme_front/synth.v"
def   = "build/fullrate/pme_front/final.def"
gds   = "build/fullrate/pme_front/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fullrate/pme_front.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fullrate/pme_front.sdc"]
vars = { PME_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each figure is the top's share of the path, as in the 1.3 GHz grade, and
# the partition keeps the rest of the 833 ps cycle. The entries that give the top
# less than 500 ps stand before the general one, as the reset does.

# The reset comes from a copy of the top's reset register placed beside
# the pin, so the front end keeps the longer share for its fan-out
[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.30]

# The top registers the particle inputs at its west pins, so only its own
# wires to the front end count here
[[timing.port]]
name      = ["particle_valid", "particle_data"]
input_ns  = [0.0, 0.45]

# Mode, start and shift from the top's control
[[timing.port]]
name      = ["ctl_*"]
input_ns  = [0.0, 0.48]

# Credits, potential, weights, force writes, events and busy
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# particle_ready drives the top's west pin and its pin register, so the top
# keeps the share of 1.3 for its wire and the 450 ps outside
[[timing.port]]
name      = ["particle_ready"]
output_ns = [0.0, 0.60]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The testbench builds the whole top, whose slices hold the force SRAMs
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan, and scan_out stays tied low in the RTL until then"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pt_wx[47]", "pt_wy[47]", "pt_wz[47]"]
reason = "bit 15 of the weight of cell i+1, (F * F) >> 17, which is always below 2^15"

[[allow]]
what   = "unread_input"
names  = [
          "particle_data[0]", "particle_data[1]", "particle_data[2]", "particle_data[3]", "particle_data[4]", "particle_data[5]",
          "particle_data[6]", "particle_data[7]", "particle_data[32]", "particle_data[33]", "particle_data[34]", "particle_data[35]",
          "particle_data[36]", "particle_data[37]", "particle_data[38]", "particle_data[39]", "particle_data[64]", "particle_data[65]",
          "particle_data[66]", "particle_data[67]", "particle_data[68]", "particle_data[69]", "particle_data[70]", "particle_data[71]",
]
reason = "the weights use the top 16 fraction bits of each coordinate, so bits [7:0] of x, y and z are not read"
