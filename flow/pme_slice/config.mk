# ============================================================================
# config.mk : layout settings of the bank slice
# ============================================================================

export DESIGN_NAME     = pme_slice
export DESIGN_NICKNAME = pme_slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from scripts/outlines.py on the placed cell area at 52%
# utilization. The die outlines keep the top at 2:1 with its 6 and 12 um
# channels. The 1.08 um margin (4 rows) keeps the M5 straps, which end at
# the core, clear of the M5 pins at the die edge.
export CORE_AREA      = 1.08 1.08 221.130 113.940
export DIE_AREA       = 0 0 222.210 115.020

# Rows under the SRAMs, 24 rows of 0.27 um
export SRAM_CORRIDOR  = 6.48

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY  = 0.62

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The slice's own steps run around the shared hooks. The gates are sized
# before the tree, and after it the trunk is kept clear of the SRAMs and
# given a wide rule.
export CTS_SHARED_PREPARE := $(PRE_CTS_TCL)
export CTS_SHARED_FINISH  := $(POST_CTS_TCL)
export PRE_CTS_TCL        := $(call staged,$(FLOW_ROOT)/pme_slice/clock_prepare.tcl)
export POST_CTS_TCL       := $(call staged,$(FLOW_ROOT)/pme_slice/clock_finish.tcl)
export CLOCK_GATE_CELL     = ICGx5_ASAP7_75t_SL

ifneq ($(WORK_HOME),)
$(STAGE_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
endif

# Setup slack in ps that the banks' accumulate loop keeps at sign-off
export ACCUMULATE_RESERVE = 60
