# ============================================================================
# common.mk : layout settings shared by the hardened partitions
# ============================================================================

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_ROOT)/..)

# ----------------------------------------------------------------------------
# Platform and libraries
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The SRAMs have one view, read at both corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and registers stay LVT. The platform assigns this
# list after the design's settings, so it is held by override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
                                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth.v
export SDC_FILE             = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Staged hooks
# ----------------------------------------------------------------------------
# Each hook is copied into the work folder only when its text changes, and
# the flow reads the copy, so a stage reruns on a change of content and not
# on a mere touch of a file.
STAGED_DIR := $(WORK_HOME)/staged/$(DESIGN_NAME)
staged = $(if $(and $(WORK_HOME),$(1)),$(shell mkdir -p $(STAGED_DIR) && \
  (cmp -s $(1) $(STAGED_DIR)/$(notdir $(1)) || cp $(1) $(STAGED_DIR)/$(notdir $(1))) && \
  echo $(STAGED_DIR)/$(notdir $(1))),$(1))
unexport staged

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FOOTPRINT_TCL         := $(call staged,$(FLOW_ROOT)/$(DESIGN_NAME)/pins.tcl)
export PRE_FLOORPLAN_TCL     := $(call staged,$(FLOW_ROOT)/dont_use.tcl)
export POST_FLOORPLAN_TCL    := $(call staged,$(FLOW_ROOT)/scan_swap.tcl)
export MACRO_PLACEMENT_TCL   := $(call staged,$(FLOW_ROOT)/$(DESIGN_NAME)/macros.tcl)
export TAPCELL_TCL           := $(call staged,$(FLOW_ROOT)/tapcell.tcl)
export PDN_TCL               := $(call staged,$(FLOW_ROOT)/pdn.tcl)
export LAYER_PARASITICS_FILE := $(call staged,$(FLOW_ROOT)/parasitics.tcl)
PIN_EDGES_TCL                := $(call staged,$(FLOW_ROOT)/pin_edges.tcl)
LEVEL_SETTINGS               := $(call staged,$(FLOW_ROOT)/common.mk) $(call staged,$(DESIGN_CONFIG))

export MACRO_PLACE_HALO      = 1.0 1.0
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0
export TAP_MIN_ROW_WIDTH     = 14.0

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_STITCH_TCL       := $(call staged,$(FLOW_ROOT)/scan_stitch.tcl)
export SPARE_CELLS_TCL       := $(call staged,$(FLOW_ROOT)/spare_cells.tcl)
export SPARE_TABLE           := $(call staged,$(FLOW_ROOT)/$(DESIGN_NAME)/spares.csv)
export POST_GLOBAL_PLACE_TCL := $(call staged,$(FLOW_ROOT)/global_place_finish.tcl)
export POST_DETAIL_PLACE_TCL := $(call staged,$(FLOW_ROOT)/repair_placed.tcl)
export SCAN_CHAINS           = 4
export TNS_END_PERCENT       = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing is repaired in the post-tree hook, after the SDC is read again with
# the tree marked built, so that the port delays follow the tree.
export PRE_CTS_TCL            := $(call staged,$(FLOW_ROOT)/cts_prepare.tcl)
export POST_CTS_TCL           := $(call staged,$(FLOW_ROOT)/cts_finish.tcl)
export SCAN_REORDER_TCL       := $(call staged,$(FLOW_ROOT)/scan_reorder.tcl)
export SKIP_CTS_REPAIR_TIMING  = 1
export LEVEL_SDC               = $(FLOW_SDC)

# Each SRAM's gate is fed from the branch above its nearest leaf's, so the
# macros are clocked up to about 30 ps ahead of the registers at SS. That
# halves the slice's hold buffers at SRAM inputs. The macro's clock pin
# carries 25 fF, which only the largest gate drives within the tree's slew.
export SRAM_CLOCK_LEVELS       = 2
export SRAM_CLOCK_GATE_CELL    = ICGx8DC_ASAP7_75t_SL

# The margin covers the few ps by which flat timing at the top reads worse
# than the partition alone.
export HOLD_SLACK_MARGIN       = 8

# Settings of the router's own, such as the tree's bounds, come from the
# tools' include, named on the make command line
ifneq ($(TOOL_SETTINGS),)
include $(TOOL_SETTINGS)
TOOL_SETTINGS_STAGED := $(call staged,$(TOOL_SETTINGS))
endif

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# The flow lists some hooks as inputs of their stages, and the others are
# added here. The netlist is held by a digest, since make is told to ignore
# it.
STAGE_DIR      := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
NETLIST_DIGEST := $(STAGED_DIR)/netlist.sha1

ifneq ($(WORK_HOME),)
$(shell mkdir -p $(STAGED_DIR) && cd $(STAGE_DIR) 2>/dev/null && \
  sha1sum 1_2_yosys.v 1_2_yosys.sdc > $(NETLIST_DIGEST).new 2>/dev/null && \
  (cmp -s $(NETLIST_DIGEST).new $(NETLIST_DIGEST) && rm -f $(NETLIST_DIGEST).new || \
   mv $(NETLIST_DIGEST).new $(NETLIST_DIGEST)))

$(STAGE_DIR)/1_synth.odb: $(wildcard $(NETLIST_DIGEST))
$(STAGE_DIR)/2_1_floorplan.odb: $(LEVEL_SETTINGS) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
  $(LAYER_PARASITICS_FILE) $(PIN_EDGES_TCL)
$(STAGE_DIR)/2_2_floorplan_macro.odb: $(PIN_EDGES_TCL)
$(STAGE_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_STITCH_TCL) $(SPARE_CELLS_TCL) $(SPARE_TABLE)
$(STAGE_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SCAN_REORDER_TCL) $(TOOL_SETTINGS_STAGED)
$(STAGE_DIR)/5_1_grt.odb: $(TOOL_SETTINGS_STAGED)
$(STAGE_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
endif
