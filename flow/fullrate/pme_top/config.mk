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
# Clock tree
# ----------------------------------------------------------------------------
# The trunk is the grade's. Two trials are kept. FULLRATE_TRUNK_WIDE = 1
# spaces the trunk's inverters 120 um apart, which the tree step read 11.6 ps
# sooner at the slice pins but flat timing read 7.5 ps later at the latest
# register once routed. FULLRATE_CLOCK_MIDDLE = 1 puts the slices' clock pins
# at the middle of their pin edges, reached by a leg of two stages each way
# from the centre, which took as much from the slice as it added to the
# trunk.
ifeq ($(FULLRATE_CLOCK_MIDDLE),1)
export PRE_CTS_TCL = $(FULLRATE_LEVEL_DIR)/clock_trunk_legs.tcl
else ifeq ($(FULLRATE_TRUNK_WIDE),1)
export PRE_CTS_TCL = $(FULLRATE_LEVEL_DIR)/clock_trunk_wide.tcl
endif

# The grade's post-tree step runs first, and slews are mended last
export FULLRATE_CTS_REPAIR := $(POST_CTS_TCL)
export POST_CTS_TCL        = $(FULLRATE_LEVEL_DIR)/cts_repair.tcl

# The specification holds every pin of the clock network to 60 ps. The
# branch pads are held to 45 ps at their loads on the estimates, since
# routing added up to 37 ps of slew to the top's long tree nets in the
# first full pass. The partitions' step that makes slow clock drivers
# larger is not taken here: on the top it made 105 drivers larger, the
# largest of them side by side at the west column, and sign-off read 2.55%
# of static drop there against the top's 1.5%.
export CLOCK_PAD_SLEW = 45

# Once routed, the top's registers came 0 to 8 ps later against the slices'
# than the tree step had set them (mean +4 ps over five passes), and one
# pass ended 10.8 ps late against the limit of 10. The top's own branch
# aims 4 ps before the slices' registers.
export CLOCK_TOP_AIM = -4

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The grade's layer settings, and the long nets of the top's own tree held
# to M6 and M7
export FULLRATE_ROUTE_LAYERS := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL   = $(FULLRATE_LEVEL_DIR)/route_layers.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# TOP_SCAN_SEGMENTS = 1 builds the chains in segments by unit after the tree,
# each ordered by clock leaf and joined once. At the tree it gave 12.446 mm
# of scan wire against 12.336 mm for the grade's order, so it is not used.
ifeq ($(TOP_SCAN_SEGMENTS),1)
export SCAN_REORDER_TCL = $(FULLRATE_LEVEL_DIR)/scan_segments.tcl
endif

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
ifneq ($(WORK_HOME),)
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,fullrate_settings,$(FULLRATE_LEVEL_DIR)/../../1300/pme_top/config.mk)
$(TOP_STAGES)/3_1_place_gp_skip_io.odb: $(call top_stamp,fullrate_regions,$(TOP_PIN_MAP))
$(TOP_STAGES)/3_2_place_iop.odb: $(call top_stamp,fullrate_pins,$(TOP_PIN_MAP))
$(TOP_STAGES)/3_3_place_gp.odb: $(call top_stamp,fullrate_spares,$(SPARE_TABLE))
$(TOP_STAGES)/4_1_cts.odb: $(call top_stamp,fullrate_cts,$(PRE_CTS_TCL) $(POST_CTS_TCL) $(FULLRATE_CTS_REPAIR) \
  $(SCAN_REORDER_TCL) $(FULLRATE_LEVEL_DIR)/config.mk)
$(TOP_STAGES)/5_1_grt.odb: $(call top_stamp,fullrate_global_route,$(PRE_GLOBAL_ROUTE_TCL) $(FULLRATE_ROUTE_LAYERS))
endif
