# ============================================================================
# eco.mk : synthesis, layout ECO and proof of the patched slice
# ============================================================================
# Included by the root Makefile after flow.mk, top.mk and mk/eco.mk.

ECO_THREADS ?= 3

# ----------------------------------------------------------------------------
# Synthesis of the patched slice
# ----------------------------------------------------------------------------
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SOURCES_pme_slice))

$(ECO_DIR)/synth.inputs: $(ECO_SRC)/patched.txt FORCE
	sha1sum $(ECO_SOURCES) $(call sdc_of,pme_slice) tools/synth.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	rm -rf $(@D)/stages
	$(SYNTHESIS) tools/synth.tcl pme_slice $(call sdc_of,pme_slice) $(@D) $(ECO_THREADS) $(ECO_SOURCES) \
	  > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log
	tools/vt_share.sh $(@D)/synth_cells.txt $(SLVT_LIMIT_PCT)

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The routed slice is copied before the ECO reads it, and its DEF is kept
# as the start that the frozen checks compare with.
ECO_WORK      := $(abspath $(ECO_DIR)/flow)
ECO_RESULTS   := $(call results_in,$(ECO_WORK),pme_slice)
FROZEN_SLICE  := $(call stage_of,pme_slice,6_final)

# Each copy is made only when its content differs, since the flow may write
# the same database again. The DEF stands for both.
$(ECO_DIR)/start.def: $(FROZEN_SLICE).odb $(FROZEN_SLICE).def
	mkdir -p $(ECO_RESULTS)
	cmp -s $(FROZEN_SLICE).odb $(ECO_RESULTS)/eco_start.odb || cp $(FROZEN_SLICE).odb $(ECO_RESULTS)/eco_start.odb
	cmp -s $(call stage_of,pme_slice,6_1_fill.sdc) $(ECO_RESULTS)/eco_start.sdc || \
	  cp $(call stage_of,pme_slice,6_1_fill.sdc) $(ECO_RESULTS)/eco_start.sdc
	cmp -s $(FROZEN_SLICE).def $@ || cp $(FROZEN_SLICE).def $@

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
ECO_REGISTERS := ^g_bank\[[0-3]\]\.u_bank\.(lower_sum_q|pending_q)\[

$(ECO_DIR)/cone_cells.tcl: $(ECO_DIR)/synth.v eco/cones.tcl
	ECO_NETLIST=$(abspath $<) ECO_TOP=pme_slice ECO_CONES=$(abspath $@) ECO_REGISTERS='$(ECO_REGISTERS)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) -exit -no_init eco/cones.tcl > $(ECO_DIR)/cones.log 2>&1 < /dev/null \
	  || (tail -20 $(ECO_DIR)/cones.log; exit 1)
	grep '^cones:' $(ECO_DIR)/cones.log

# ----------------------------------------------------------------------------
# ECO stage on the routed database
# ----------------------------------------------------------------------------
# The script runs inside the layout flow, so that it reads the platform's
# and the slice's settings. The flow's run target does not pass on a
# failure, so the rule checks that the script wrote its database.

# Margins of the repair before routing, on placement estimates. Hold is
# repaired to 4 ps, about the frozen slice's own worst hold, so that the
# repair leaves the paths outside the change alone.
ECO_SETUP_MARGIN ?= 25
ECO_HOLD_MARGIN  ?= 4

# Repair on extracted parasitics after the ECO's detailed route. Unlike the
# flow's hook it moves no register clock, so the signed-off tree stays. The
# 30 ps setup aim covers what the placement estimates missed, about 20 ps.
# Its hold margin is just under 0, since at 4 ps it padded 367 scan paths
# outside the change that it judged too narrow for coupling.
ECO_ROUTE_REPAIR := $(abspath $(ECO_DIR)/route_repair.tcl)
$(ECO_ROUTE_REPAIR): tools/eco.mk
	mkdir -p $(@D)
	echo 'repair_routed_timing -setup_margin 30 -hold_margin -0.1 -more_rounds -extract_args [list -ext_model_file $$::env(RCX_RULES)]' > $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/start.def $(ECO_DIR)/cone_cells.tcl eco/eco.tcl $(ECO_ROUTE_REPAIR)
	rm -f $@
	$(call orfs_for,pme_slice,$(ECO_WORK),$(abspath $(ECO_DIR)/synth.v)) \
	  ECO_CONES=$(abspath $(ECO_DIR)/cone_cells.tcl) ECO_REPORT_DIR=$(abspath $(ECO_DIR)) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_REPAIR_TCL=$(ECO_ROUTE_REPAIR) \
	  RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco run > $(ECO_DIR)/eco.log 2>&1 < /dev/null
	grep -E '^(before|after)_|^(cells|nets)_' $(ECO_DIR)/eco.log
	test -f $@ || (tail -30 $(ECO_DIR)/eco.log; exit 1)

.PHONY: eco-stage
eco-stage: $(ECO_RESULTS)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, GDS and report
# ----------------------------------------------------------------------------
# The flow's own finish writes the final database, DEF, netlist and GDS from
# the ECO's 6_1_fill.odb. The GDS stamps the time of writing, so the final
# files are replaced only when the DEF changes, and a layout that comes out
# the same keeps the GDS that its sign-off read.
$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(call orfs_for,pme_slice,$(ECO_WORK),$(abspath $(ECO_DIR)/synth.v)) do-6_report do-gds \
	  > $(ECO_DIR)/finish.log 2>&1 < /dev/null || (tail -30 $(ECO_DIR)/finish.log; exit 1)
	if cmp -s $(ECO_RESULTS)/6_final.def $@; then \
	  echo "layout unchanged, final files kept"; \
	else \
	  for kind in odb def v gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/final.$$kind; done; \
	fi
	$(call orfs_for,pme_slice,$(ECO_WORK),$(abspath $(ECO_DIR)/synth.v)) \
	  REPORT_STAGE=6_final REPORT_PARASITICS=extracted REPORT_DIR=$(abspath $(ECO_DIR)) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_final_report_stage run \
	  > $(ECO_DIR)/routed_report.txt 2>&1 < /dev/null
	grep -E '^[a-z_]+ -?[0-9.]+$$' $(ECO_DIR)/routed_report.txt
	grep -q '^accumulate_lower_ps' $(ECO_DIR)/routed_report.txt || (tail -20 $(ECO_DIR)/routed_report.txt; exit 1)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO slice
# ----------------------------------------------------------------------------
# As for the frozen slice, one session a corner from the SDC without driving
# cells.
$(ECO_DIR)/pme_slice.lef: $(ECO_DIR)/final.def flow/views.tcl constraints/pme_slice.sdc
	for corner in $(VIEW_CORNERS); do \
	  PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=pme_slice VIEW_CORNER=$$corner \
	  LEVEL_DB=$(abspath $(ECO_DIR)/final.odb) VIEW_DIR=$(abspath $(ECO_DIR)) \
	  LEVEL_SDC=$(abspath constraints/pme_slice.sdc) PME_MODE=func PME_TIMING_VIEW=1 \
	  $(ROUTER) -exit -no_init -threads $(ECO_THREADS) flow/views.tcl \
	    > $(ECO_DIR)/views_$$corner.log 2>&1 < /dev/null || (tail -20 $(ECO_DIR)/views_$$corner.log; exit 1); \
	done
	ls -l $@ $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/pme_slice_$(corner).lib $(ECO_DIR)/pme_slice_$(corner).spef)

.PHONY: eco-views
eco-views: $(ECO_DIR)/pme_slice.lef

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist and the patched RTL
# ----------------------------------------------------------------------------
# The steps of the patched synthesis guide the proof. With the frozen
# synthesis's steps, 840 points were left undecided at 600 s.
ECO_PROOF := $(ECO_DIR)/proof

.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/final.def
	rm -rf $(ECO_PROOF)
	mkdir -p $(ECO_PROOF)
	cp $(ECO_DIR)/final.v $(ECO_PROOF)/placed.v
	cp -r $(ECO_DIR)/stages $(ECO_PROOF)/stages
	tools/equivalence.sh pme_slice $(ECO_PROOF) $(ECO_THREADS) $(EQUIV_WALL_S) $(ECO_SOURCES) \
	  > $(ECO_DIR)/equiv.log 2>&1; status=$$?; cat $(ECO_DIR)/equiv.log; exit $$status

# ----------------------------------------------------------------------------
# Top with the ECO slice
# ----------------------------------------------------------------------------
# The top's routed DEF, as its sign-off reads it, is merged again with the
# ECO slice's GDS in all four instances and the frozen front end's. Its
# views folder holds the ECO slice's LEF and Liberty beside the front end's.
ECO_VIEWS       := $(abspath $(ECO_DIR)/top_views)
ECO_TOP_WORK    := $(abspath $(ECO_DIR)/top_flow)
ECO_TOP_RESULTS := $(call results_in,$(ECO_TOP_WORK),pme_top)
ECO_MERGE_GDS   := $(abspath $(ECO_DIR)/final.gds) $(abspath $(BUILD)/pme_front/final.gds)

$(ECO_VIEWS)/pme_slice/pme_slice.lef: $(ECO_DIR)/pme_slice.lef $(BUILD)/pme_front/pme_front.lef
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)/pme_slice $(ECO_VIEWS)/pme_front
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/pme_slice_$(corner).lib) $(ECO_VIEWS)/pme_slice/
	cp $(BUILD)/pme_front/pme_front.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/pme_front/pme_front_$(corner).lib) \
	  $(ECO_VIEWS)/pme_front/
	cp $< $@

$(ECO_DIR)/pme_top_final.gds: $(ECO_VIEWS)/pme_slice/pme_slice.lef $(ECO_DIR)/final.def $(BUILD)/pme_front/final.gds \
                              $(BUILD)/pme_top/final.def
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/pme_top/base
	cp $(BUILD)/pme_top/final.def $(ECO_TOP_RESULTS)/6_final.def
	$(call orfs_for,pme_top,$(ECO_TOP_WORK),$(TOP_NETLIST)) PARTITION_VIEWS=$(ECO_VIEWS) \
	  ADDITIONAL_GDS="$(ECO_MERGE_GDS)" do-gds > $(ECO_DIR)/top_gds.log 2>&1 < /dev/null \
	  || (tail -20 $(ECO_DIR)/top_gds.log; exit 1)
	python3 scripts/gds_unique.py $(ECO_TOP_RESULTS)/6_final.gds $@ \
	  --library pme_slice=$(abspath $(ECO_DIR)/final.gds) --library pme_front=$(abspath $(BUILD)/pme_front/final.gds)

.PHONY: eco-top
eco-top: $(ECO_DIR)/pme_top_final.gds

# ----------------------------------------------------------------------------
# Whole ECO from the frozen slice and top
# ----------------------------------------------------------------------------
# The cases of the patched reference model are written into the copy first,
# since the sign-off bench of both ECO configurations reads them there.
.PHONY: eco
eco: eco-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_DIR)/synth.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-stage
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_DIR)/final.def eco-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-except-check
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-equiv
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-top

# ----------------------------------------------------------------------------
# Flat timing with the ECO slice
# ----------------------------------------------------------------------------
# The top and the front end are the frozen ones, the slice is the ECO's, and
# the same flat timing and clock checks as for the frozen design follow.
ECO_FLAT_DIR := $(abspath $(ECO_DIR)/flat)
ECO_FLAT_DBS := pme_slice=$(abspath $(ECO_DIR)/final.odb) \
                pme_front=$(call routed_db,pme_front) \
                pme_top=$(call routed_db,pme_top)

.PHONY: eco-flat
eco-flat:
	mkdir -p $(ECO_FLAT_DIR)
	for entry in $(ECO_FLAT_DBS); do \
	  level=$${entry%%=*}; \
	  LEVEL=$$level LEVEL_DB=$${entry#*=} FLAT_DIR=$(ECO_FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) scripts/flat_extract.tcl \
	    > $(ECO_FLAT_DIR)/extract_$$level.log 2>&1 < /dev/null || (tail -5 $(ECO_FLAT_DIR)/extract_$$level.log; exit 1) || exit 1; \
	done
	failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(ECO_FLAT_DIR) || failed=1; \
	python3 scripts/clock_tree_check.py $(ECO_FLAT_DIR) || failed=1; \
	test $$failed -eq 0
