# ============================================================================
# metal.mk : counter ECO in metal on the routed top
# ============================================================================
# Included by the root Makefile after flow.mk, top.mk, mk/metal.mk and eco.mk.

# The top was routed at 8 threads, and the router repeats its results only
# at the same count.
METAL_CORES := 8

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
METAL_SOURCES = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(SOURCES_pme_top))

$(METAL_DIR)/synth.inputs: $(METAL_SRC)/patched.txt FORCE
	sha1sum $(METAL_SOURCES) $(call sdc_of,pme_top) tools/synth.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_DIR)/synth.v: $(METAL_DIR)/synth.inputs
	rm -rf $(@D)/stages
	SYNTH_BLACKBOXES="$(BLACKBOXES_pme_top)" $(SYNTHESIS) tools/synth.tcl pme_top $(call sdc_of,pme_top) $(@D) \
	  $(SYNTH_THREADS) $(METAL_SOURCES) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log
	tools/vt_share.sh $(@D)/synth_cells.txt $(SLVT_LIMIT_PCT)

.PHONY: metal-synth
metal-synth: $(METAL_DIR)/synth.v

# ----------------------------------------------------------------------------
# Start from the routed top
# ----------------------------------------------------------------------------
# The release top's database is copied before the ECO reads it. The spare
# table names the port clusters whose cells the ECO may use.
METAL_START_DB    ?= $(call stage_of,pme_top,6_final.odb)
METAL_START_SDC   ?= $(call stage_of,pme_top,6_1_fill.sdc)
METAL_SPARE_TABLE ?= flow/pme_top/spares.csv
METAL_USED        := eco/counters/spares_used.csv
METAL_SPARE_CHECK ?= scripts/check_spares.py

METAL_WORK    := $(abspath $(METAL_DIR)/flow)
METAL_RESULTS := $(call results_in,$(METAL_WORK),pme_top)
METAL_FLOW     = $(call orfs_for,pme_top,$(METAL_WORK),$(TOP_NETLIST)) NUM_CORES=$(METAL_CORES) \
                 PARTITION_VIEWS=$(ECO_VIEWS) ADDITIONAL_GDS="$(ECO_MERGE_GDS)"

# Copies are made when the content differs, whatever the files' times.
$(METAL_RESULTS)/metal_start.odb: FORCE
	mkdir -p $(@D)
	cmp -s $(METAL_START_DB) $@ || cp $(METAL_START_DB) $@
	cmp -s $(METAL_START_SDC) $(@D)/metal_start.sdc || cp $(METAL_START_SDC) $(@D)/metal_start.sdc

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The script runs inside the layout flow for the platform's and the top's
# settings. The flow's run target passes on no failure, so the rule checks
# the database. The script stops before any change when the spares it
# takes differ from the committed list.
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_start.odb $(METAL_SPARE_TABLE) $(METAL_USED) \
                               eco/metal_eco.tcl
	rm -f $@
	$(METAL_FLOW) METAL_REPORT_DIR=$(abspath $(METAL_DIR)) METAL_SPARE_TABLE=$(abspath $(METAL_SPARE_TABLE)) \
	  METAL_USED=$(abspath $(METAL_USED)) RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=metal run \
	  > $(METAL_DIR)/metal.log 2>&1 < /dev/null
	grep -E '^metal:|^(route|antenna)_violations|^(cells|nets)_changed|^spares_used' $(METAL_DIR)/metal.log
	test -f $@ || (tail -30 $(METAL_DIR)/metal.log; exit 1)

.PHONY: metal-stage
metal-stage: $(METAL_RESULTS)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, merged GDS and report
# ----------------------------------------------------------------------------
# The flow's finish writes the final files from the ECO's database. Its GDS
# is merged with the ECO slice's and the front end's, and each partition's
# own cells are restored from its GDS, as for the top with the ECO slice.
$(METAL_DIR)/final.def: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_FLOW) do-6_report do-gds > $(METAL_DIR)/finish.log 2>&1 < /dev/null || (tail -30 $(METAL_DIR)/finish.log; exit 1)
	for kind in odb def v; do cp $(METAL_RESULTS)/6_final.$$kind $(METAL_DIR)/final.$$kind; done
	python3 scripts/gds_unique.py $(METAL_RESULTS)/6_final.gds $(METAL_DIR)/final.gds \
	  --library pme_slice=$(abspath $(ECO_DIR)/final.gds) --library pme_front=$(abspath $(BUILD)/pme_front/final.gds)

# Counter paths at both corners on extracted parasitics, before and after
# the change, and the paths through the spares taken
METAL_START_SPEF ?= $(call stage_of,pme_top,6_final.spef)

# $(1) database, $(2) parasitics, $(3) report name, $(4) other settings
define metal_report
	for corner in slow fast; do \
	  STAGE_DB=$(1) STAGE_SPEF=$(2) REPORT_CORNER=$$corner PARTITION_VIEWS=$(ECO_VIEWS) \
	  TOP_SDC=$(call sdc_of,pme_top) PME_MODE=func PROJECT_ROOT=$(CURDIR) $(4) \
	  $(ROUTER) -exit -no_init -threads $(METAL_CORES) eco/metal_report.tcl \
	    > $(METAL_DIR)/$(3)_$$corner.txt 2>&1 < /dev/null; \
	  grep -q "^$${corner}_report complete" $(METAL_DIR)/$(3)_$$corner.txt || \
	    (tail -20 $(METAL_DIR)/$(3)_$$corner.txt; exit 1) || exit 1; \
	  grep -E "^$${corner}_[a-z_]+_ps " $(METAL_DIR)/$(3)_$$corner.txt | sed "s/^/$(3) /"; \
	done
endef

$(METAL_DIR)/routed_slow.txt: $(METAL_DIR)/final.def eco/metal_report.tcl
	$(call metal_report,$(METAL_RESULTS)/metal_start.odb,$(METAL_START_SPEF),start,)
	$(call metal_report,$(METAL_RESULTS)/6_final.odb,$(METAL_RESULTS)/6_final.spef,routed,METAL_USED=$(abspath $(METAL_USED)))

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
.PHONY: metal-spares-check
metal-spares-check: $(METAL_DIR)/final.def
	python3 $(METAL_SPARE_CHECK) pme_top $(METAL_DIR)/final.def --used $(METAL_USED) --table $(METAL_SPARE_TABLE)

# ----------------------------------------------------------------------------
# Whole metal ECO
# ----------------------------------------------------------------------------
# The ECO slice's layout and views come from the eco target. They are
# checked here, not made, so that the metal ECO never rebuilds the slice.
METAL_SLICE_FILES = $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_VIEWS)/pme_slice/pme_slice.lef \
                    $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/pme_slice/pme_slice_$(corner).lib)

.PHONY: metal-eco
metal-eco: metal-cases
	ls $(METAL_SLICE_FILES) > /dev/null || (echo "the ECO slice is missing, run make eco first"; exit 1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(METAL_DIR)/synth.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-stage
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(METAL_DIR)/routed_slow.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-spares-check

# ----------------------------------------------------------------------------
# Flat timing of the metal ECO
# ----------------------------------------------------------------------------
# ECO slices, the frozen front end and the metal top, with the flat timing
# and clock checks of the frozen design
METAL_FLAT_DIR := $(abspath $(METAL_DIR)/flat)
METAL_FLAT_DBS := pme_slice=$(abspath $(ECO_DIR)/final.odb) \
                  pme_front=$(call routed_db,pme_front) \
                  pme_top=$(METAL_RESULTS)/6_final.odb

.PHONY: metal-flat
metal-flat:
	mkdir -p $(METAL_FLAT_DIR)
	for entry in $(METAL_FLAT_DBS); do \
	  level=$${entry%%=*}; \
	  LEVEL=$$level LEVEL_DB=$${entry#*=} FLAT_DIR=$(METAL_FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) -exit -no_init -threads $(METAL_CORES) scripts/flat_extract.tcl \
	    > $(METAL_FLAT_DIR)/extract_$$level.log 2>&1 < /dev/null || (tail -5 $(METAL_FLAT_DIR)/extract_$$level.log; exit 1) || exit 1; \
	done
	failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(METAL_FLAT_DIR) \
	  NUM_CORES=$(METAL_CORES) || failed=1; \
	python3 scripts/clock_tree_check.py $(METAL_FLAT_DIR) || failed=1; \
	test $$failed -eq 0
