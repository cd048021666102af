# ============================================================================
# pme_slice.toml : sign-off of the bank slice partition
# ============================================================================

include = "signoff/pme_slice.limits.toml"
design  = "designs/pme_slice.json"

[files]
synth = "build/pme_slice/synth.v"
def   = "build/pme_slice/final.def"
gds   = "build/pme_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pme_slice.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pme_slice.sdc"]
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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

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
