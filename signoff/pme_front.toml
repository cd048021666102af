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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan, and scan_out stays tied low in the RTL until then"
