# ============================================================================
# top.mk : top-level layout recipes
# ============================================================================
# Included by the root Makefile after flow.mk, whose tools and flow call it
# uses.

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Views are written from a partition database, one session a corner, from an
# SDC without the driving cells. VIEW_STAGE picks the database: 2_floorplan
# lets the top start before the partitions are placed.
VIEW_STAGE ?= 3_place
VIEW_DIR   := $(abspath $(BUILD)/pme_top/views)

.PHONY: views-pme_top
views-pme_top: $(foreach level,$(HARDENED),$(VIEW_DIR)/$(level)/$(level).lef)

define view_rule
$(VIEW_DIR)/$(1)/$(1).lef: $(call results_in,$(call flow_work,$(1)),$(1))/$(VIEW_STAGE).odb
	mkdir -p $$(@D)
	for corner in slow fast; do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_DIR=$$(@D) LEVEL_DB=$$< \
	  LEVEL_SDC=$(abspath constraints/$(1).sdc) PME_MODE=func PME_TIMING_VIEW=1 \
	  PROJECT_ROOT=$(CURDIR) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/pme_top/abstract.tcl \
	    > $$(@D)/views_$$$$corner.log 2>&1 < /dev/null || (tail -20 $$(@D)/views_$$$$corner.log; exit 1); \
	done
	echo "$(VIEW_STAGE) $$<" > $$(@D)/source.txt
endef
$(foreach level,$(HARDENED),$(eval $(call view_rule,$(level))))

# ----------------------------------------------------------------------------
# Placement of the top
# ----------------------------------------------------------------------------
# The timing report loads the slow corner alone, with the partitions' slow
# views, so that no figure mixes corners.
TOP_WORK    = $(call flow_work,pme_top)
TOP_RESULTS = $(call results_in,$(TOP_WORK),pme_top)
TOP_NETLIST = $(abspath $(BUILD)/pme_top/synth.v)

.PHONY: place-pme_top image-pme_top
place-pme_top: $(BUILD)/pme_top/synth.v views-pme_top
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),PARTITION_VIEWS=$(VIEW_DIR) $(TOP_RESULTS)/3_place.odb)
	grep -E -H '$(UNMATCHED)' $(TOP_WORK)/logs/asap7/pme_top/base/*.log; test $$? -eq 1
	RESULTS_DIR=$(TOP_RESULTS) PARTITION_VIEWS=$(VIEW_DIR) PROJECT_ROOT=$(CURDIR) \
	  TOP_SDC=$(call sdc_of,pme_top) PME_MODE=func PLACED_DEF=$(abspath $(BUILD)/pme_top/3_place.def) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/pme_top/report_placed.tcl \
	  > $(BUILD)/pme_top/placed_report.txt 2>&1 < /dev/null || (tail -20 $(BUILD)/pme_top/placed_report.txt; exit 1)
	grep -E '^(wns_ps|tns_ps|hold_wns_ps|cells|cell_area_um2) ' $(BUILD)/pme_top/placed_report.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) image-pme_top

# The viewer's save_image writes no file offscreen, so the layout viewer's
# Python module draws the picture
image-pme_top:
	mkdir -p doc/images
	PARTITION_VIEWS=$(VIEW_DIR) DESIGN_DEF=$(abspath $(BUILD)/pme_top/3_place.def) \
	  IMAGE=$(abspath doc/images/pme_top_placed.png) \
	  klayout -zz -r flow/pme_top/image.py > $(BUILD)/pme_top/image.log 2>&1 < /dev/null \
	  || (tail -20 $(BUILD)/pme_top/image.log; exit 1)

# ----------------------------------------------------------------------------
# Floorplan check of every level
# ----------------------------------------------------------------------------
.PHONY: check-floorplan
check-floorplan:
	PARTITION_VIEWS=$(VIEW_DIR) python3 scripts/check_floorplan.py
