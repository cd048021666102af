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

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export PLACE_DENSITY         = 0.50
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/repair_placed.tcl
export TNS_END_PERCENT       = 100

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

top_stamp = $(shell mkdir -p $(TOP_STAMPS) && \
  sha1sum $(2) /dev/null > $(TOP_STAMPS)/$(1).new 2>/dev/null; \
  cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1) && rm -f $(TOP_STAMPS)/$(1).new || \
  mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1); echo $(TOP_STAMPS)/$(1))

ifneq ($(WORK_HOME),)
$(TOP_STAGES)/2_1_floorplan.odb: $(call top_stamp,floorplan,$(DESIGN_CONFIG) \
  $(TOP_FLOW_DIR)/geometry.tcl $(PRE_FLOORPLAN_TCL))
$(TOP_STAGES)/2_2_floorplan_macro.odb: $(call top_stamp,macro,$(MACRO_PLACEMENT_TCL))
$(TOP_STAGES)/2_4_floorplan_pdn.odb: $(call top_stamp,pdn,$(PDN_TCL))
$(TOP_STAGES)/3_1_place_gp_skip_io.odb: $(call top_stamp,regions,$(PRE_GLOBAL_PLACE_SKIP_IO_TCL))
$(TOP_STAGES)/3_2_place_iop.odb: $(call top_stamp,pins,$(PRE_IO_PLACEMENT_TCL))
$(TOP_STAGES)/3_5_place_dp.odb: $(call top_stamp,detail_place,$(POST_DETAIL_PLACE_TCL) \
  $(LAYER_PARASITICS_FILE))
endif
