# ============================================================================
# pme_top_metal.toml : sign-off of the top with saturating counters
# ============================================================================

include = "signoff/pme_top.limits.toml"
design  = "designs/pme_top_metal.json"

[files]
synth = "build/metal/synth.v"
def   = "build/metal/final.def"
gds   = "build/metal/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pme_top.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pme_top.sdc"]
vars = { PME_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The slice after the ECO, in all four instances, with the report of its own
# whole run
[[macro]]
name   = "pme_slice"
lef    = "build/eco/pme_slice.lef"
gds    = "build/eco/final.gds"
lib    = { slow = "build/eco/pme_slice_slow.lib", fast = "build/eco/pme_slice_fast.lib", typical = "build/eco/pme_slice_typical.lib" }
report = "build/signoff/pme_slice_eco/report.json"

[[macro]]
name = "pme_front"
lef  = "build/pme_front/pme_front.lef"
gds  = "build/pme_front/final.gds"
lib  = { slow = "build/pme_front/pme_front_slow.lib", fast = "build/pme_front/pme_front_fast.lib", typical = "build/pme_front/pme_front_typical.lib" }

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
stages = 3
reason = "rst_n is asynchronous at the pin and enters only the three-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the tester holds rst_n high through scan shift, and the synchronizer, whose flops have an asynchronous reset, stays off the chains"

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
what   = "unread_input"
names  = [
          "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has a field above bit 4, so write data bits [31:5] are not read"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

[frozen]
start  = "build/pme_top/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the saturating counters are built from the top's spare cells and their ties in metal only, after the base layers of the release were frozen, so every cell and fill cell must stand as in the release"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The same target as the frozen top's

[[goal]]
figure = "power_mw"
max    = 175.0
