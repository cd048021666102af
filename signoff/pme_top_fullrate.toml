# ============================================================================
# pme_top_fullrate.toml : sign-off of the top level of the full-rate derivative
# ============================================================================

include = "signoff/pme_top_fullrate.limits.toml"
# The design file is written by scripts/grade_designs.py from the
# derivative's source lists (make fullrate-designs), never by hand
design  = "designs/pme_top_fullrate.json"

[files]
synth = "build/fullrate/pme_top/synth.v"
def   = "build/fullrate/pme_top/final.def"
gds   = "build/fullrate/pme_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fullrate/pme_top.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fullrate/pme_top.sdc"]
vars = { PME_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "pme_slice"
lef  = "build/fullrate/pme_slice/pme_slice.lef"
gds  = "build/fullrate/pme_slice/final.gds"
lib  = { slow = "build/fullrate/pme_slice/pme_slice_slow.lib", fast = "build/fullrate/pme_slice/pme_slice_fast.lib", typical = "build/fullrate/pme_slice/pme_slice_typical.lib" }

[[macro]]
name = "pme_front"
lef  = "build/fullrate/pme_front/pme_front.lef"
gds  = "build/fullrate/pme_front/final.gds"
lib  = { slow = "build/fullrate/pme_front/pme_front_slow.lib", fast = "build/fullrate/pme_front/pme_front_fast.lib", typical = "build/fullrate/pme_front/pme_front_typical.lib" }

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
# Extra bench
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "pme_grade_tb"
files    = ["tests/pme_grade_model.sv", "tests/pme_grade_tb.sv"]
plusargs = ["+test=idle_deposit", "+test=idle_gather", "+test=drain_timing"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The project's target on the workload's power, as release 1.1 set it for
# the whole block

[[goal]]
figure = "power_mw"
max    = 175.0
