# ============================================================================
# pme_slice_fullrate.toml : sign-off of the bank slice of the full-rate derivative
# ============================================================================

include = "signoff/pme_slice_fullrate.limits.toml"
# The design file is written by scripts/grade_designs.py from the
# derivative's source lists (make fullrate-designs), never by hand
design  = "designs/pme_slice_fullrate.json"

[files]
synth = "build/fullrate/pme_slice/synth.v"
def   = "build/fullrate/pme_slice/final.def"
gds   = "build/fullrate/pme_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fullrate/pme_slice.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fullrate/pme_slice.sdc"]
vars = { PME_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each figure is the top's share of the path, as in the 1.3 GHz grade, and
# the partition keeps the rest of the 833 ps cycle.

# The reset reaches clock-gate enables, which the tree clocks early, so the
# slice keeps the longer share
[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.27]

# Broadcast, from the bank beside each slice's pins. The top's share is
# shorter than the default's, so the entry stands ahead of it.
[[timing.port]]
name      = ["bc_*"]
input_ns  = [0.0, 0.25]

# Clear, density requests, gather mode, results and busy
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Force write
[[timing.port]]
name      = ["fw_*"]
input_ns  = [0.0, 0.52]

# Density read return
[[timing.port]]
name      = ["dr_rvalid", "dr_rdata"]
output_ns = [0.0, 0.53]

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
