# ============================================================================
# config.mk : layout settings of the top level, full-rate derivative
# ============================================================================

FULLRATE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PARTITION_VIEWS    ?= $(PROJECT_ROOT)/build/fullrate

include $(FULLRATE_LEVEL_DIR)/../../1300/pme_top/config.mk

# ----------------------------------------------------------------------------
# Pins and spares
# ----------------------------------------------------------------------------
# The die follows from the derivative's partition outlines, and the clock
# trunk from the partitions' places. The pin map and the spare table are
# the derivative's own.
export TOP_PIN_MAP = $(FULLRATE_LEVEL_DIR)/pin_map.csv
export SPARE_TABLE = $(FULLRATE_LEVEL_DIR)/spares.csv

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,fullrate_settings,$(FULLRATE_LEVEL_DIR)/../../1300/pme_top/config.mk)
$(TOP_STAGES)/3_1_place_gp_skip_io.odb: $(call top_stamp,fullrate_regions,$(TOP_PIN_MAP))
$(TOP_STAGES)/3_2_place_iop.odb: $(call top_stamp,fullrate_pins,$(TOP_PIN_MAP))
$(TOP_STAGES)/3_3_place_gp.odb: $(call top_stamp,fullrate_spares,$(SPARE_TABLE))
endif
