# ============================================================================
# config.mk : layout settings of the bank slice, full-rate derivative
# ============================================================================

FULLRATE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FULLRATE_LEVEL_DIR)/../../1300/pme_slice/config.mk
include $(FULLRATE_LEVEL_DIR)/../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_AREA = $(SLICE_CORE_AREA)
export DIE_AREA  = $(SLICE_DIE_AREA)

# FULLRATE_CLOCK_MIDDLE = 1 builds the trial with the clock pin at the
# middle of the pin edge, which the top's trial trunk reaches by legs
ifeq ($(FULLRATE_CLOCK_MIDDLE),1)
export FOOTPRINT_TCL := $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/pins_middle.tcl)
endif

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SPARE_TABLE := $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/spares.csv)

# ----------------------------------------------------------------------------
# Clock network slews
# ----------------------------------------------------------------------------
# The specification holds every pin of the clock network to 60 ps. In the
# first full pass the slice's tree buffers and clock gates read up to
# 65.2 ps at their inputs once routed while its registers read 56.5 ps, so
# after the grade's post-tree step the driver of every slice clock net whose
# loads see more than 50 ps on the estimates is made larger.
export FULLRATE_CLOCK_FINISH := $(POST_CTS_TCL)
export POST_CTS_TCL          := $(call fullrate_staged,$(FULLRATE_ROOT)/clock_finish.tcl)
export FULLRATE_CLOCK_SLEW   := $(call fullrate_staged,$(FULLRATE_ROOT)/clock_slew.tcl)
export CLOCK_NET_SLEW         = 50

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(STAGE_DIR)/2_1_floorplan.odb: $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/../../1300/pme_slice/config.mk) \
  $(call fullrate_staged,$(FULLRATE_ROOT)/common.mk) $(call fullrate_staged,$(FULLRATE_ROOT)/outline.mk) \
  $(FOOTPRINT_TCL)
$(STAGE_DIR)/3_3_place_gp.odb: $(SPARE_TABLE)
$(STAGE_DIR)/4_1_cts.odb: $(POST_CTS_TCL) $(FULLRATE_CLOCK_SLEW) $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/config.mk)
endif
