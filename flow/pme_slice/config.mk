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
# Setup slack in ps that the banks' accumulate loop keeps at sign-off
export ACCUMULATE_RESERVE = 60
