# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================

export DESIGN_NAME     = pme_top
export DESIGN_NICKNAME = pme_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/pme_top

# ----------------------------------------------------------------------------
# Netlist, constraints and partition views
# ----------------------------------------------------------------------------
# The netlist holds the top's own logic and the five partition instances.
# PARTITION_VIEWS points at the partitions' LEF and Liberty, the final
# abstracts by default.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/pme_top/synth.v
export SDC_FILE             = $(FLOW_SDC)

PARTITION_VIEWS ?= $(PROJECT_ROOT)/build
PARTITIONS      := pme_slice pme_front

export ADDITIONAL_LEFS = $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level).lef)
export ADDITIONAL_LIBS = $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_slow.lib)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# Registers stay LVT, as the scan swap expects. The platform assigns this list
# after the design's settings, so it is held by override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
                                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_fast.lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the partition outlines, so the floorplan hook sets
# DIE_AREA and CORE_AREA once the partition masters are read.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Scan flops go in after the floorplan. The reset synchronizer stays plain.
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port is fixed from the release pin map, so the pin placer that
# follows has none left to place.
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
TOP_PIN_MAP                 = $(TOP_FLOW_DIR)/pin_map.csv
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export SCAN_STITCH_TCL              = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SPARE_CELLS_TCL              = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_TABLE                  = $(TOP_FLOW_DIR)/spares.csv
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_ROOT)/flow/global_place_finish.tcl
export PLACE_DENSITY         = 0.50
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/repair_placed.tcl
export TNS_END_PERCENT       = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk is placed by script and held, and the tree builder works below
# its tap. Repair follows in the post hook, once the port budgets can count
# from the built tree.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export SCAN_REORDER_TCL       = $(PROJECT_ROOT)/flow/scan_reorder.tcl

# TOP_SCAN_LOCKUP = 1 builds the lock-up latch trial of release 1.3: chains
# by placement alone, and a lock-up latch clocked from the launching leaf on
# every link between two clock leaves. It needed 1,933 latches, so the
# release keeps hold buffers at the scan inputs.
ifeq ($(TOP_SCAN_LOCKUP),1)
export SCAN_LEAF_COST         = 0
export SCAN_GATE_COST         = 0
export SCAN_LOCKUP_TCL        = $(TOP_FLOW_DIR)/scan_lockup.tcl
export SCAN_LOCKUP_CELL       = DLLx1_ASAP7_75t_L
endif

export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15

# Setup is repaired to 20 ps on the placement estimate. The force_ready
# paths into the output FIFO's head and entry gates met by 7 ps there and
# missed by up to 22 ps once routed.
export SETUP_SLACK_MARGIN     = 20
export TOP_SDC                = $(FLOW_SDC)

# The tree builder's bounds and the repair after detailed routing come
# from the router's own settings, named on the make command line. The top
# reads its hooks in place.
staged = $(1)
unexport staged
ifneq ($(TOOL_SETTINGS),)
include $(TOOL_SETTINGS)
endif
export CTS_ARGS += $(TOP_CTS_OPTIONS)
ifneq ($(TOP_ROUTE_REPAIR),)
export POST_DETAIL_ROUTE_TCL = $(TOP_ROUTE_REPAIR)
endif

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Repair after global routing is left out. A single slew miss there made it
# buffer every long net over the partitions (6,500 buffers), and the hold
# repair that followed added 6,000 more, which cost 90 ps of setup. Timing
# and a hold repair there alone added 6,800 buffers, since the estimate of
# the global routes reads hold on the scan links far worse than extraction
# does. Setup and hold are repaired after the tree, with a hold margin that
# covers what routing takes.
export SKIP_INCREMENTAL_REPAIR = 1

# Reserve on the upper layers and the trunk's layers
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/route_layers.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals may cross the partitions on M6 and M7, and M8 and M9 carry power.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the text of a hook that it reads changes, not only when
# a file is touched. Each stamp is rewritten only on a change.
TOP_STAMPS = $(WORK_HOME)/stamps/pme_top
TOP_STAGES = $(WORK_HOME)/results/$(PLATFORM)/pme_top/base

# The flow expands every variable once without arguments, hence the guard
top_stamp = $(if $(1),$(shell mkdir -p $(TOP_STAMPS) && \
  sha1sum $(2) /dev/null > $(TOP_STAMPS)/$(1).new 2>/dev/null; \
  cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1) && rm -f $(TOP_STAMPS)/$(1).new || \
  mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1); echo $(TOP_STAMPS)/$(1)))

ifneq ($(WORK_HOME),)
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,floorplan,$(DESIGN_CONFIG) \
  $(TOP_FLOW_DIR)/geometry.tcl $(PRE_FLOORPLAN_TCL))
$(TOP_STAGES)/2_2_floorplan_macro.odb: $(call top_stamp,macro,$(MACRO_PLACEMENT_TCL))
$(TOP_STAGES)/2_4_floorplan_pdn.odb: $(call top_stamp,pdn,$(PDN_TCL))
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,scan_swap,$(POST_FLOORPLAN_TCL))
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,views,$(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))
$(TOP_STAGES)/3_1_place_gp_skip_io.odb: $(call top_stamp,regions,$(PRE_GLOBAL_PLACE_SKIP_IO_TCL))
$(TOP_STAGES)/3_3_place_gp.odb: $(call top_stamp,scan_stitch,$(POST_GLOBAL_PLACE_TCL) \
  $(SCAN_STITCH_TCL) $(SPARE_CELLS_TCL) $(SPARE_TABLE))
$(TOP_STAGES)/4_1_cts.odb: $(call top_stamp,cts,$(PRE_CTS_TCL) $(POST_CTS_TCL) $(SCAN_REORDER_TCL) $(SCAN_LOCKUP_TCL) \
  $(TOOL_SETTINGS))
$(TOP_STAGES)/4_1_cts.odb: $(call top_stamp,cts_options,$(PROJECT_ROOT)/tools/top.mk)
$(TOP_STAGES)/5_1_grt.odb: $(call top_stamp,global_route,$(PRE_GLOBAL_ROUTE_TCL))
$(TOP_STAGES)/5_2_route.odb: $(call top_stamp,route,$(POST_DETAIL_ROUTE_TCL))
$(TOP_STAGES)/3_2_place_iop.odb: $(call top_stamp,pins,$(PRE_IO_PLACEMENT_TCL) $(TOP_PIN_MAP))
$(TOP_STAGES)/3_5_place_dp.odb: $(call top_stamp,detail_place,$(POST_DETAIL_PLACE_TCL) \
  $(LAYER_PARASITICS_FILE))
endif
