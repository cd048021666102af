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
# Clock tree
# ----------------------------------------------------------------------------
# The release repair runs first, then the port registers are brought to the
# mean and repaired again.
export POST_CTS_TCL = $(GRADE_LEVEL_DIR)/cts_repair.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_LEVEL_DIR)/route_layers.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,grade_settings,$(GRADE_LEVEL_DIR)/../../pme_top/config.mk)
$(TOP_STAGES)/3_2_place_iop.odb: $(call top_stamp,grade_pins,$(TOP_PIN_MAP))
$(TOP_STAGES)/3_3_place_gp.odb: $(call top_stamp,grade_spares,$(SPARE_TABLE))
$(TOP_STAGES)/4_1_cts.odb: $(call top_stamp,grade_cts,$(POST_CTS_TCL))
$(TOP_STAGES)/5_1_grt.odb: $(call top_stamp,grade_global_route,$(PRE_GLOBAL_ROUTE_TCL) $(TOP_FLOW_DIR)/route_layers.tcl)
endif
