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
# Stage inputs
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(STAGE_DIR)/2_1_floorplan.odb: $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/../../1300/pme_slice/config.mk) \
  $(call fullrate_staged,$(FULLRATE_ROOT)/common.mk) $(call fullrate_staged,$(FULLRATE_ROOT)/outline.mk) \
  $(FOOTPRINT_TCL)
$(STAGE_DIR)/3_3_place_gp.odb: $(SPARE_TABLE)
endif
