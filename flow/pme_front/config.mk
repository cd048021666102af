# ============================================================================
# config.mk : layout settings of the front end
# ============================================================================

export DESIGN_NAME     = pme_front
export DESIGN_NICKNAME = pme_front

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from scripts/outlines.py on the placed cell area at 54%
# utilization. The die outlines keep the top at 2:1 with its 6 and 12 um
# channels. The 1.08 um margin (4 rows) keeps the M5 straps, which end at
# the core, clear of the M5 pins at the die edge.
export CORE_AREA      = 1.08 1.08 26.568 240.840
export DIE_AREA       = 0 0 27.660 242.040

# Rows between the row buffers, 56 rows of 0.27 um, and above them, 10 rows
# (halo included) for buffer 0's clock gate
export ROW_BUFFER_GAP     = 15.12
export ROW_BUFFER_TOP_GAP = 2.70

# A grid of its own, with M5 straps sized for the current they carry to the
# top. Its file name differs from the shared grid's, since both are staged
# into one folder.
export PDN_TCL := $(call staged,$(FLOW_ROOT)/pme_front/front_pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY  = 0.60

# ----------------------------------------------------------------------------
# Clock tree and global routing
# ----------------------------------------------------------------------------
# The tree is built as the slice's is, with the same gates, buffers and
# trunk rule, so that both lose alike from the slow to the fast corner
export CTS_SHARED_PREPARE := $(PRE_CTS_TCL)
export CTS_SHARED_FINISH  := $(POST_CTS_TCL)
export PRE_CTS_TCL        := $(call staged,$(FLOW_ROOT)/pme_slice/clock_prepare.tcl)
export POST_CTS_TCL       := $(call staged,$(FLOW_ROOT)/pme_slice/clock_finish.tcl)
export CLOCK_GATE_CELL     = ICGx5_ASAP7_75t_SL

ifneq ($(WORK_HOME),)
$(STAGE_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
endif

# Setup is repaired to a 30 ps margin after the tree and on global routes.
# Each repair gives the slack of paths above its margin back for area and
# Vt, so without one the routed slack ended where the last round stopped,
# 11 ps on the gradient and particle adders.
export SETUP_SLACK_MARGIN = 30

