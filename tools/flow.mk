# ============================================================================
# flow.mk : synthesis, placement and equivalence recipes
# ============================================================================
# Included by the root Makefile. Paths count from the repository root.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS      ?= gatesyn
ROUTER         ?= /usr/local/bin/laypnr
EQUIVALENCE    ?= eqcheck
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

SYNTH_THREADS  ?= 4
NUM_CORES      ?= 4
EQUIV_THREADS  ?= 8
EQUIV_WALL_S   ?= 600
SLVT_LIMIT_PCT ?= 28

export PLATFORM_DIR SIGNOFF_SDC_DIR SYNTHESIS EQUIVALENCE

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE=1300 builds the 1.3 GHz grade into build/1300/, from its own RTL,
# constraints and layout settings. GRADE=fullrate builds the full-rate
# derivative into build/fullrate/, four weighting lanes at 833 ps over the
# grade's RTL and layout steps. Left empty, every target builds release 1.3.
GRADE     ?=
GRADE_DIR := $(if $(GRADE),$(GRADE)/)

# The grade whose layout steps a build takes
GRADE_BASE_fullrate := 1300
GRADE_LINE          := $(or $(GRADE_BASE_$(GRADE)),$(GRADE))

# ----------------------------------------------------------------------------
# Sources and constraints by level
# ----------------------------------------------------------------------------
BUILD    := build$(if $(GRADE),/$(GRADE))
HARDENED := pme_slice pme_front

SOURCES_pme_slice := rtl/pme_pkg.sv $(sort $(wildcard rtl/pme_slice*.sv)) \
                     rtl/pme_sram_256x64.sv rtl/pme_sram_256x128.sv rtl/pme_clock_gate.sv
SOURCES_pme_front := rtl/pme_pkg.sv $(sort $(wildcard rtl/pme_front*.sv)) \
                     rtl/pme_sram_256x64.sv rtl/pme_clock_gate.sv
SOURCES_pme_top   := rtl/pme_pkg.sv $(sort $(wildcard rtl/pme_top*.sv)) rtl/pme_slice.sv \
                     rtl/pme_front.sv rtl/pme_clock_gate.sv rtl/pme_reset_sync.sv

# The top is counted alone, its partitions are built as levels of their own
BLACKBOXES_pme_top := pme_slice pme_front

# A grade's list is the release list with each file replaced by its copy in
# rtl/GRADE/ where one exists, followed by the new files there that belong to
# the level or to no level. mk/grade.mk gives the lists once it exists, and
# these stand in until then.
GRADE_RTL     = rtl/$(GRADE)
GRADE_NEW     = $(filter-out $(addprefix $(GRADE_RTL)/,$(notdir $(wildcard rtl/*.sv))),$(sort $(wildcard $(GRADE_RTL)/*.sv)))
grade_over    = $(foreach file,$(1),$(firstword $(wildcard $(GRADE_RTL)/$(notdir $(file))) $(file)))
grade_new_for = $(filter $(GRADE_RTL)/$(1)%,$(GRADE_NEW)) \
                $(filter-out $(foreach level,pme_slice pme_front pme_top,$(GRADE_RTL)/$(level)%),$(GRADE_NEW))

GRADE_SOURCES_pme_slice ?= $(call grade_over,$(SOURCES_pme_slice)) $(call grade_new_for,pme_slice)
GRADE_SOURCES_pme_front ?= $(call grade_over,$(SOURCES_pme_front)) $(call grade_new_for,pme_front)
GRADE_SOURCES_pme_top   ?= $(call grade_over,$(SOURCES_pme_top)) $(call grade_new_for,pme_top)

sources_of = $(if $(GRADE),$(or $(LAYER_SOURCES_$(GRADE)_$(1)),$(GRADE_SOURCES_$(1))),$(SOURCES_$(1)))

# Trial constraints stand in until a level has its own. SDC_<level> on the
# command line names other constraints for the layout of that level.
sdc_of  = $(abspath $(firstword $(wildcard constraints/$(GRADE_DIR)$(1).sdc) $(BUILD)/scratch/partition.sdc))
sdc_for = $(if $(SDC_$(1)),$(abspath $(SDC_$(1))),$(call sdc_of,$(1)))

# Two weighting lanes, from a copy of the package under build/
LANES2_DIR := $(BUILD)/pme_slice_lanes2
SOURCES_pme_slice_lanes2 := $(LANES2_DIR)/pme_pkg.sv $(filter-out rtl/pme_pkg.sv,$(SOURCES_pme_slice))

$(LANES2_DIR)/pme_pkg.sv: rtl/pme_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(WEIGHTING_LANES *= *)4;/\12;/' $< > $@
	grep -q 'WEIGHTING_LANES *= *2;' $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# A stamp holds the digest of every input, so synthesis reruns on a change of
# content, not of time. Each run's netlist and reports are kept in history/.
level_of = $(patsubst %_lanes2,%,$(1))

.PRECIOUS: $(BUILD)/%/synth.inputs
.PHONY: FORCE
FORCE:

$(BUILD)/%/synth.inputs: FORCE
	mkdir -p $(@D)
	sha1sum $(call sources_of,$*) $(call sdc_of,$(call level_of,$*)) tools/synth.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LANES2_DIR)/synth.inputs: $(LANES2_DIR)/pme_pkg.sv

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	rm -rf $(@D)/stages
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" $(SYNTHESIS) tools/synth.tcl \
	  $(call level_of,$*) $(call sdc_of,$(call level_of,$*)) $(@D) $(SYNTH_THREADS) $(call sources_of,$*) \
	  > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log
	tools/vt_share.sh $(@D)/synth_cells.txt $(SLVT_LIMIT_PCT)
	stamp=$$(date -u +%Y%m%dT%H%M%SZ); mkdir -p $(@D)/history/$$stamp; \
	  cp $(@D)/synth.v $(@D)/synth.log $(@D)/synth_cells.txt $(@D)/synth_results.txt $(@D)/history/$$stamp/

.PHONY: synth-pme_slice synth-pme_front synth-pme_top synth-lanes2
synth-pme_slice synth-pme_front synth-pme_top: synth-%: $(BUILD)/%/synth.v
synth-lanes2: $(LANES2_DIR)/synth.v

# ----------------------------------------------------------------------------
# Layout through the ORFS make flow
# ----------------------------------------------------------------------------
# The netlist and constraints go straight into the results folder, and make
# gets -o on both, so the flow never runs a synthesis of its own. The layout
# settings keep content stamps, so a stage reruns when its inputs change.
results_in = $(1)/results/asap7/$(2)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(CURDIR)

# $(1) level, $(2) work folder, $(3) netlist
orfs_for = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(GRADE_DIR)$(1)/config.mk WORK_HOME=$(2) \
             FLOW_SDC=$(call sdc_for,$(1)) SYNTH_NETLIST_FILES=$(3) TOOL_SETTINGS=$(CURDIR)/tools/layout.mk

# $(1) level, $(2) work folder, $(3) netlist, $(4) targets
# make gets -o on the netlist and constraints, so a changed copy alone would
# not rebuild 1_synth.odb: the database goes whenever a copy changes.
define orfs_run
	mkdir -p $(call results_in,$(2),$(1))
	cmp -s $(3) $(call results_in,$(2),$(1))/1_2_yosys.v || \
	  { cp $(3) $(call results_in,$(2),$(1))/1_2_yosys.v; rm -f $(call results_in,$(2),$(1))/1_synth.odb; }
	cmp -s $(call sdc_for,$(1)) $(call results_in,$(2),$(1))/1_2_yosys.sdc || \
	  { cp $(call sdc_for,$(1)) $(call results_in,$(2),$(1))/1_2_yosys.sdc; rm -f $(call results_in,$(2),$(1))/1_synth.odb; }
	$(call orfs_for,$(1),$(2),$(3)) \
	  -o $(call results_in,$(2),$(1))/1_2_yosys.v -o $(call results_in,$(2),$(1))/1_2_yosys.sdc $(4)
endef

# Floorplan checks (grid, macros, supply pins) and placement checks
# (constraints, macros, supply pins, and legality where asked), which also
# write the placed netlist and, where named, a DEF.
# $(1) level, $(2) work folder, $(3) netlist, $(4) placed stage, $(5) checks, $(6) log, $(7) DEF
define check_run
	$(call orfs_for,$(1),$(2),$(3)) CHECK_ODB=2_floorplan.odb CHECKS="grid" \
	  RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=2_checks run > $(6) 2>&1 || true
	$(call orfs_for,$(1),$(2),$(3)) CHECK_ODB=$(4) CHECKS="$(5)" NETLIST_OUT=$(dir $(6))placed.v DEF_OUT=$(7) \
	  RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=$(basename $(4))_checks run >> $(6) 2>&1 || true
	grep -E '^(check|FAIL|PASS)' $(6)
	! grep -q '^FAIL' $(6) && test $$(grep -c '^PASS' $(6)) -eq 2
endef

# Timer messages of constraints that name nothing
UNMATCHED := WARNING STA-[0-9]+\] .*(not found|does nothing)

# ----------------------------------------------------------------------------
# Hardened levels through placement
# ----------------------------------------------------------------------------
flow_work    = $(abspath $(BUILD)/$(1)/flow)
placed_stage = $(call results_in,$(call flow_work,$(1)),$(1))/3_place

.PHONY: place-pme_slice place-pme_front
place-pme_slice place-pme_front: place-%: $(BUILD)/%/synth.v
	$(call orfs_run,$*,$(call flow_work,$*),$(abspath $<),$(call placed_stage,$*).odb $(call placed_stage,$*).sdc)
	grep -E -H '$(UNMATCHED)' $(call flow_work,$*)/logs/asap7/$*/base/*.log; test $$? -eq 1
	$(call orfs_for,$*,$(call flow_work,$*),$(abspath $<)) PLACED_DEF=$(abspath $(BUILD)/$*/3_place.def) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed run \
	  > $(BUILD)/$*/placed_report.txt 2>&1 || (tail -20 $(BUILD)/$*/placed_report.txt; exit 1)
	grep -E '^(wns_ps|tns_ps|cells|slvt_pct|scan_flops|scan_flops_not_lvt|scan_en_sinks|scan_en_repeaters|clock_gates|cell_area_um2|util_pct) ' \
	  $(BUILD)/$*/placed_report.txt
	$(call check_run,$*,$(call flow_work,$*),$(abspath $<),3_place.odb,constraints legal,$(abspath $(BUILD)/$*/checks.log))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) image-$*

# Worst placed paths by start and end group, at the slow corner
GROUP_PATHS ?= 2000

.PHONY: groups-pme_slice groups-pme_front
groups-pme_slice groups-pme_front: groups-%:
	$(call orfs_for,$*,$(call flow_work,$*),$(abspath $(BUILD)/$*/synth.v)) GROUP_PATHS=$(GROUP_PATHS) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_groups.tcl RUN_LOG_NAME_STEM=3_report_groups run \
	  > $(BUILD)/$*/placed_paths.txt 2>&1 || (tail -20 $(BUILD)/$*/placed_paths.txt; exit 1)
	python3 scripts/path_groups.py $(BUILD)/$*/placed_paths.txt | tee $(BUILD)/$*/placed_groups.txt

# The viewer's save_image wrote no file offscreen (GUI-0078), so the picture
# is drawn from the DEF with the layout viewer's Python module.
IMAGE_WIDTH_pme_slice := 900
IMAGE_WIDTH_pme_front := 240
IMAGE_DIR             := doc/images$(if $(GRADE),/$(GRADE))

.PHONY: image-pme_slice image-pme_front
image-pme_slice image-pme_front: image-%:
	mkdir -p $(IMAGE_DIR)
	python3 scripts/layout_image.py --width $(IMAGE_WIDTH_$*) $(BUILD)/$*/3_place.def $(IMAGE_DIR)/$*_placed.png

# ----------------------------------------------------------------------------
# Hardened levels through clock tree, routing and finish
# ----------------------------------------------------------------------------
# grt-NAME stops at global routing, to judge overflow and timing before the
# detailed router runs. route-NAME goes on to the filled, routed database and
# its GDS, and copies the final DEF and GDS to build/NAME/.
stage_of = $(call results_in,$(call flow_work,$(1)),$(1))/$(2)

# $(1) level, $(2) stage, $(3) parasitics, $(4) report
define stage_report
	$(call orfs_for,$(1),$(call flow_work,$(1)),$(abspath $(BUILD)/$(1)/synth.v)) \
	  REPORT_STAGE=$(2) REPORT_PARASITICS=$(3) REPORT_DIR=$(abspath $(BUILD)/$(1)) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$(2)_report_stage run \
	  > $(4) 2>&1 || (tail -20 $(4); exit 1)
	grep -E '^[a-z_]+ -?[0-9.]+$$' $(4)
endef

# Overflow left in a level's global routes, read from its log by
# tools/grt_overflow.awk, which fails on any overflow or on a missing report
# $(1) level, $(2) global-route log
grt_log     = $(call flow_work,$(1))/logs/asap7/$(1)/base/5_1_grt.log
overflow_of = if [ -f $(2) ]; then awk -v level=$(1) -f tools/grt_overflow.awk $(2); \
              else echo "FAIL $(1) no global-route log $(2)"; false; fi

# The partitions of release 1.3 end their global routes with overflow and
# still route in detail with no violation, so grt-NAME prints the figure and
# fails only where the final congestion report is missing. The tree is
# reported on placement parasitics.
.PHONY: grt-pme_slice grt-pme_front route-pme_slice route-pme_front
grt-pme_slice grt-pme_front: grt-%: $(BUILD)/%/synth.v
	$(call orfs_run,$*,$(call flow_work,$*),$(abspath $<),$(call stage_of,$*,5_1_grt.odb))
	grep -E -H '$(UNMATCHED)' $(call flow_work,$*)/logs/asap7/$*/base/*.log; test $$? -eq 1
	$(call stage_report,$*,4_cts,placement,$(BUILD)/$*/cts_report.txt)
	$(call stage_report,$*,5_1_grt,global_routing,$(BUILD)/$*/grt_report.txt)
	$(call overflow_of,$*,$(call grt_log,$*)) || grep -q 'GRT-0096' $(call grt_log,$*)

route-pme_slice route-pme_front: route-%: $(BUILD)/%/synth.v
	$(call orfs_run,$*,$(call flow_work,$*),$(abspath $<),$(call stage_of,$*,6_final.def) $(call stage_of,$*,6_final.gds))
	grep -E -H '$(UNMATCHED)' $(call flow_work,$*)/logs/asap7/$*/base/*.log; test $$? -eq 1
	cmp -s $(call stage_of,$*,6_final.def) $(BUILD)/$*/final.def || cp $(call stage_of,$*,6_final.def) $(BUILD)/$*/final.def
	cmp -s $(call stage_of,$*,6_final.gds) $(BUILD)/$*/final.gds || cp $(call stage_of,$*,6_final.gds) $(BUILD)/$*/final.gds
	$(call stage_report,$*,6_final,extracted,$(BUILD)/$*/routed_report.txt)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) routed-image-$*

.PHONY: gds
gds: route-pme_slice route-pme_front

.PHONY: routed-image-pme_slice routed-image-pme_front
routed-image-pme_slice routed-image-pme_front: routed-image-%:
	mkdir -p $(IMAGE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/routed_image.py --width $(IMAGE_WIDTH_$*) $(BUILD)/$*/final.gds $(IMAGE_DIR)/$*_routed.png

# ----------------------------------------------------------------------------
# Hand-off views of the routed levels
# ----------------------------------------------------------------------------
# One session for each corner, from the SDC without driving cells, since a
# session with several corners would give every view the slow clock-to-output.
VIEW_CORNERS := slow fast typical

.PHONY: views views-pme_slice views-pme_front
views: views-pme_slice views-pme_front
views-pme_slice: $(BUILD)/pme_slice/pme_slice.lef
views-pme_front: $(BUILD)/pme_front/pme_front.lef

define views_rule
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.def flow/views.tcl constraints/$(GRADE_DIR)$(1).sdc
	for corner in $(VIEW_CORNERS); do \
	  PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) VIEW_CORNER=$$$$corner \
	  LEVEL_DB=$(call stage_of,$(1),6_final.odb) VIEW_DIR=$(abspath $(BUILD)/$(1)) \
	  LEVEL_SDC=$(abspath constraints/$(GRADE_DIR)$(1).sdc) PME_MODE=func PME_TIMING_VIEW=1 \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/views.tcl \
	    > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 < /dev/null || (tail -20 $(BUILD)/$(1)/views_$$$$corner.log; exit 1); \
	done
	ls -l $$@ $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
endef
$(foreach level,$(HARDENED),$(eval $(call views_rule,$(level))))

# ----------------------------------------------------------------------------
# CI: the slice from a clean folder through placement, then equivalence
# ----------------------------------------------------------------------------
CI_LEVEL := pme_slice
CI_WORK  := $(abspath $(BUILD)/ci/$(CI_LEVEL))
CI_STAGE  = $(call results_in,$(CI_WORK)/flow,$(CI_LEVEL))/3_5_place_dp.odb

.PHONY: ci-place ci-equiv
# The sources are copied first, so that equivalence reads the RTL that was
# synthesized, whatever changes in rtl/ meanwhile.
CI_SOURCES = $(addprefix $(CI_WORK)/rtl/,$(notdir $(call sources_of,$(CI_LEVEL))))

ci-place:
	rm -rf $(CI_WORK)
	mkdir -p $(CI_WORK)/rtl
	cp $(call sources_of,$(CI_LEVEL)) $(CI_WORK)/rtl/
	$(SYNTHESIS) tools/synth.tcl $(CI_LEVEL) $(call sdc_for,$(CI_LEVEL)) $(CI_WORK) $(SYNTH_THREADS) \
	  $(CI_SOURCES) > $(CI_WORK)/synth.log 2>&1 || (tail -30 $(CI_WORK)/synth.log; exit 1)
	tools/vt_share.sh $(CI_WORK)/synth_cells.txt $(SLVT_LIMIT_PCT)
	$(call orfs_run,$(CI_LEVEL),$(CI_WORK)/flow,$(CI_WORK)/synth.v,$(CI_STAGE)) \
	  > $(CI_WORK)/flow.log 2>&1 || (tail -30 $(CI_WORK)/flow.log; exit 1)
	grep -E -H '$(UNMATCHED)' $(CI_WORK)/flow/logs/asap7/$(CI_LEVEL)/base/*.log; test $$? -eq 1
	$(call check_run,$(CI_LEVEL),$(CI_WORK)/flow,$(CI_WORK)/synth.v,3_5_place_dp.odb,constraints legal,$(CI_WORK)/checks.log,$(CI_WORK)/placed.def)

ci-equiv:
	tools/equivalence.sh $(CI_LEVEL) $(CI_WORK) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(CI_SOURCES)
