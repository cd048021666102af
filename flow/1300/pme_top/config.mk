# ============================================================================
# config.mk : layout settings of the top level, 1.3 GHz grade
# ============================================================================

GRADE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/1300

include $(GRADE_LEVEL_DIR)/../../pme_top/config.mk

# ----------------------------------------------------------------------------
# Pins and spares
# ----------------------------------------------------------------------------
# The die follows from the grade's partition outlines, as in the release, and
# the clock trunk from the partitions' places. The pin map and the spare
# table are the grade's own.
export TOP_PIN_MAP = $(GRADE_LEVEL_DIR)/pin_map.csv
export SPARE_TABLE = $(GRADE_LEVEL_DIR)/spares.csv

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The whole force FIFO goes to one region at the force pins, and each
# broadcast bank is moved to its slice's pins after global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_LEVEL_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(GRADE_LEVEL_DIR)/bank_places.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The release repair runs first, then the port registers are brought to the
# mean and repaired again.
export POST_CTS_TCL = $(GRADE_LEVEL_DIR)/cts_repair.tcl

# Hold is repaired to 8 ps at the tree, as in the partitions. The release's
# 15 ps padded the port inputs beyond what routing takes, since the grade's
# repair after routing reads the constraints again on the routed clock.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_LEVEL_DIR)/route_layers.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,grade_settings,$(GRADE_LEVEL_DIR)/../../pme_top/config.mk)
$(TOP_STAGES)/3_1_place_gp_skip_io.odb: $(call top_stamp,grade_regions,$(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(TOP_PIN_MAP))
$(TOP_STAGES)/3_3_place_gp.odb: $(call top_stamp,grade_banks,$(POST_GLOBAL_PLACE_TCL))
$(TOP_STAGES)/3_2_place_iop.odb: $(call top_stamp,grade_pins,$(TOP_PIN_MAP))
$(TOP_STAGES)/3_3_place_gp.odb: $(call top_stamp,grade_spares,$(SPARE_TABLE))
$(TOP_STAGES)/4_1_cts.odb: $(call top_stamp,grade_cts,$(POST_CTS_TCL))
$(TOP_STAGES)/5_1_grt.odb: $(call top_stamp,grade_global_route,$(PRE_GLOBAL_ROUTE_TCL) $(TOP_FLOW_DIR)/route_layers.tcl)
$(TOP_STAGES)/5_2_route.odb: $(call top_stamp,grade_route,$(GRADE_LEVEL_DIR)/port_reference.tcl $(GRADE_LEVEL_DIR)/hold_cells.tcl)
endif
