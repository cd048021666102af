# ============================================================================
# config.mk : layout settings of the front end, full-rate derivative
# ============================================================================

FULLRATE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FULLRATE_LEVEL_DIR)/../../1300/pme_front/config.mk
include $(FULLRATE_LEVEL_DIR)/../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_AREA = $(FRONT_CORE_AREA)
export DIE_AREA  = $(FRONT_DIE_AREA)

# The south pin groups end below the stack's foot
export FOOTPRINT_TCL := $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/pins.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SPARE_TABLE := $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/spares.csv)

# ----------------------------------------------------------------------------
# Clock network slews
# ----------------------------------------------------------------------------
# As in the slice, the driver of every clock net whose loads see more than
# 50 ps on the estimates is made larger after the post-tree step. With the
# pins below the row buffer stack, the row buffers' clock gates read up to
# 98 ps at their inputs once routed.
export FULLRATE_CLOCK_FINISH := $(POST_CTS_TCL)
export POST_CTS_TCL          := $(call fullrate_staged,$(FULLRATE_ROOT)/clock_finish.tcl)
export FULLRATE_CLOCK_SLEW   := $(call fullrate_staged,$(FULLRATE_ROOT)/clock_slew.tcl)
export CLOCK_NET_SLEW         = 50

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(STAGE_DIR)/2_1_floorplan.odb: $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/../../1300/pme_front/config.mk) \
  $(call fullrate_staged,$(FULLRATE_ROOT)/common.mk) $(call fullrate_staged,$(FULLRATE_ROOT)/outline.mk) \
  $(FOOTPRINT_TCL)
$(STAGE_DIR)/3_3_place_gp.odb: $(SPARE_TABLE)
$(STAGE_DIR)/4_1_cts.odb: $(POST_CTS_TCL) $(FULLRATE_CLOCK_SLEW) $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/config.mk)
endif
