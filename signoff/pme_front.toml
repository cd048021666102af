# ============================================================================
# pme_front.toml : sign-off of the front end partition
# ============================================================================

include = "signoff/pme_front.limits.toml"
design  = "designs/pme_front.json"

[files]
synth = "build/pme_front/synth.v"
def   = "build/pme_front/final.def"
gds   = "build/pme_front/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pme_front.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pme_front.sdc"]
vars = { PME_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The reset comes from a copy of the top's reset register placed beside
# the pin, so the top keeps 300 ps of the cycle for it
[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.3]

# Every port delay leaves at least 500 ps of the 833 ps cycle to the top
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# The particle ports meet the west pins directly, so the top keeps 450 ps for the
# outside and 150 ps for its own wires
[[timing.port]]
name      = ["particle_valid", "particle_data", "particle_ready"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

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
