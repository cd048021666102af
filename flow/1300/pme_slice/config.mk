# ============================================================================
# config.mk : layout settings of the bank slice, 1.3 GHz grade
# ============================================================================

GRADE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(GRADE_LEVEL_DIR)/../../pme_slice/config.mk
include $(GRADE_LEVEL_DIR)/../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_AREA = $(SLICE_CORE_AREA)
export DIE_AREA  = $(SLICE_DIE_AREA)

# Rows under the SRAMs, 32 rows of 0.27 um. With the release's 24 rows the
# grade's RTL left 42 tracks over in the corridor under banks 0 and 1, where
# the force-write data and bank 0's read data run, and the corridor alone
# cleared at 32 rows.
export SRAM_CORRIDOR = 8.64

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SPARE_TABLE := $(call grade_staged,$(GRADE_LEVEL_DIR)/spares.csv)

# Rows above the force SRAMs, and 3 um beyond each side, are held to 60% in
# global placement. They carry every wire that crosses the west banks above
# the macros, and at the open rows' density their M2 and M4 overflowed.
export PRE_GLOBAL_PLACE_TCL := $(call grade_staged,$(GRADE_LEVEL_DIR)/force_rows_limit.tcl)
export PRE_RESIZE_TCL       := $(call grade_staged,$(GRADE_LEVEL_DIR)/force_rows_release.tcl)
export FORCE_ROWS_DENSITY    = 60
export FORCE_ROWS_REACH      = 3.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The slice's own post-tree step runs first, and hold is then repaired again
# on the finished tree
export SLICE_CLOCK_FINISH := $(POST_CTS_TCL)
export POST_CTS_TCL       := $(call grade_staged,$(GRADE_LEVEL_DIR)/clock_finish.tcl)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The grade keeps a smaller reserve on the layers that cross the SRAM
# channels, where release 1.3 kept the platform's quarter on every layer.
export PRE_GLOBAL_ROUTE_TCL := $(call grade_staged,$(GRADE_LEVEL_DIR)/route_layers.tcl)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# The release settings that this file includes are inputs of the floorplan
ifneq ($(WORK_HOME),)
$(STAGE_DIR)/2_1_floorplan.odb: $(call grade_staged,$(GRADE_LEVEL_DIR)/../../pme_slice/config.mk) \
  $(call grade_staged,$(GRADE_ROOT)/common.mk) $(call grade_staged,$(GRADE_ROOT)/outline.mk)
$(STAGE_DIR)/3_3_place_gp.odb: $(SPARE_TABLE) $(PRE_GLOBAL_PLACE_TCL)
$(STAGE_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(STAGE_DIR)/4_1_cts.odb: $(POST_CTS_TCL)
$(STAGE_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
endif
