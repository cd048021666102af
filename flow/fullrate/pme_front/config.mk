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

# The front end keeps the grade's post-tree step. Making its four slowest
# clock drivers larger, as the slice does, left the row buffers' clock gates
# at 90 ps once routed and two tracks of overflow after the global route's
# repairs beside the row buffer stack.

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(STAGE_DIR)/2_1_floorplan.odb: $(call fullrate_staged,$(FULLRATE_LEVEL_DIR)/../../1300/pme_front/config.mk) \
  $(call fullrate_staged,$(FULLRATE_ROOT)/common.mk) $(call fullrate_staged,$(FULLRATE_ROOT)/outline.mk) \
  $(FOOTPRINT_TCL)
$(STAGE_DIR)/3_3_place_gp.odb: $(SPARE_TABLE)
endif
