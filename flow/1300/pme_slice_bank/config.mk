# ============================================================================
# config.mk : layout settings of the one-bank trial block
# ============================================================================

export DESIGN_NAME     = pme_slice_bank
export DESIGN_NICKNAME = pme_slice_bank

TRIAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(TRIAL_ROOT)/../../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# One quarter of the slice's core (1019 sites of 0.054 um) at the slice's
# full height, so that the bank's two macros stand as they do in the slice,
# with the same pin channel between them and the same 1.08 um margins.
export CORE_AREA      = 1.08 1.08 56.106 113.940
export DIE_AREA       = 0 0 57.186 115.020
export SRAM_CORRIDOR  = 6.48

export FOOTPRINT_TCL       := $(call staged,$(TRIAL_ROOT)/pins.tcl)
export MACRO_PLACEMENT_TCL := $(call staged,$(TRIAL_ROOT)/macros.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY  = 0.62

# The bank has no scan ports, so its flops are swapped for their scan twins
# but left unstitched, and it takes no spare cells.
export POST_GLOBAL_PLACE_TCL =
export SCAN_CHAINS           = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# With no chains there is nothing to reorder after the tree
export SCAN_REORDER_TCL = $(FLOW_HOME)/scripts/noop.tcl
