# ============================================================================
# bank_trial.mk : one-bank trial of the 1.3 GHz grade
# ============================================================================
# Included by the root Makefile after flow.mk, whose ORFS call it reuses.

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------
# A file of rtl/1300/ takes the place of the release 1.3 file of its name
trial_source = $(firstword $(wildcard rtl/1300/$(notdir $(1))) $(1))

TRIAL_LEVEL   := pme_slice_bank
TRIAL_DIR     := $(BUILD)/1300/$(TRIAL_LEVEL)
TRIAL_WORK    := $(abspath $(TRIAL_DIR)/flow)
TRIAL_THREADS ?= 3
TRIAL_SDC     := $(abspath constraints/1300/$(TRIAL_LEVEL).sdc)
TRIAL_CONFIG  := $(CURDIR)/flow/1300/$(TRIAL_LEVEL)/config.mk
TRIAL_SOURCES := $(foreach file,rtl/pme_pkg.sv rtl/pme_slice_bank.sv rtl/pme_sram_256x64.sv \
                   rtl/pme_sram_256x128.sv rtl/pme_clock_gate.sv,$(call trial_source,$(file))) \
                 rtl/1300/pme_slice_prefix_adder.sv
TRIAL_RESULTS  = $(call results_in,$(TRIAL_WORK),$(TRIAL_LEVEL))

TRIAL_ORFS = $(ORFS) NUM_CORES=$(TRIAL_THREADS) DESIGN_CONFIG=$(TRIAL_CONFIG) WORK_HOME=$(TRIAL_WORK) \
               FLOW_SDC=$(TRIAL_SDC) SYNTH_NETLIST_FILES=$(abspath $(TRIAL_DIR)/synth.v) \
               TOOL_SETTINGS=$(CURDIR)/tools/layout.mk

.PHONY: bank-trial bank-trial-synth bank-trial-place bank-trial-grt bank-trial-equiv

bank-trial: bank-trial-place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TRIAL_DIR)/synth.v: $(TRIAL_SOURCES) $(TRIAL_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTHESIS) tools/synth.tcl $(TRIAL_LEVEL) $(TRIAL_SDC) $(@D) $(TRIAL_THREADS) $(TRIAL_SOURCES) \
	  > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area|^worst' $(@D)/synth.log
	tools/vt_share.sh $(@D)/synth_cells.txt $(SLVT_LIMIT_PCT)

bank-trial-synth: $(TRIAL_DIR)/synth.v

# ----------------------------------------------------------------------------
# Floorplan and placement through the router
# ----------------------------------------------------------------------------
# $(1) database, $(2) report
define trial_report
	$(TRIAL_ORFS) REPORT_ODB=$(1) REPORT_SDC=$(basename $(1)).sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/1300/$(TRIAL_LEVEL)/report_loop.tcl RUN_LOG_NAME_STEM=$(basename $(1))_loop run \
	  > $(2) 2>&1 || (tail -20 $(2); exit 1)
	grep -E '^[a-z_]+ -?[0-9.]+$$' $(2)
endef

bank-trial-place: $(TRIAL_DIR)/synth.v
	mkdir -p $(TRIAL_RESULTS)
	cmp -s $< $(TRIAL_RESULTS)/1_2_yosys.v || \
	  { cp $< $(TRIAL_RESULTS)/1_2_yosys.v; rm -f $(TRIAL_RESULTS)/1_synth.odb; }
	cmp -s $(TRIAL_SDC) $(TRIAL_RESULTS)/1_2_yosys.sdc || \
	  { cp $(TRIAL_SDC) $(TRIAL_RESULTS)/1_2_yosys.sdc; rm -f $(TRIAL_RESULTS)/1_synth.odb; }
	$(TRIAL_ORFS) -o $(TRIAL_RESULTS)/1_2_yosys.v -o $(TRIAL_RESULTS)/1_2_yosys.sdc \
	  $(TRIAL_RESULTS)/3_place.odb $(TRIAL_RESULTS)/3_place.sdc > $(TRIAL_DIR)/flow.log 2>&1 \
	  || (tail -30 $(TRIAL_DIR)/flow.log; exit 1)
	grep -E -H '$(UNMATCHED)' $(TRIAL_WORK)/logs/asap7/$(TRIAL_LEVEL)/base/*.log; test $$? -eq 1
	$(call trial_report,1_synth.odb,$(TRIAL_DIR)/synth_report.txt)
	$(call trial_report,3_place.odb,$(TRIAL_DIR)/placed_report.txt)
	$(TRIAL_ORFS) PLACED_DEF=$(abspath $(TRIAL_DIR)/3_place.def) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed run \
	  > $(TRIAL_DIR)/placed_figures.txt 2>&1 || (tail -20 $(TRIAL_DIR)/placed_figures.txt; exit 1)
	grep -E '^(cells|slvt_pct|scan_flops|clock_gates|cell_area_um2|util_pct) ' $(TRIAL_DIR)/placed_figures.txt

# Clock tree and global route, to see the loop with the tree's skew
bank-trial-grt: bank-trial-place
	$(TRIAL_ORFS) -o $(TRIAL_RESULTS)/1_2_yosys.v -o $(TRIAL_RESULTS)/1_2_yosys.sdc \
	  $(TRIAL_RESULTS)/5_1_grt.odb > $(TRIAL_DIR)/grt_flow.log 2>&1 || (tail -30 $(TRIAL_DIR)/grt_flow.log; exit 1)
	grep -E -H '$(UNMATCHED)' $(TRIAL_WORK)/logs/asap7/$(TRIAL_LEVEL)/base/*.log; test $$? -eq 1
	$(call trial_report,5_1_grt.odb,$(TRIAL_DIR)/grt_report.txt)

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------
# The bank has no chains, so its scan flops' SI pins are open, and eqcheck
# refuses an undriven net. They are tied low in the copy that is proved,
# where scan_en is held low. The unconstrained-endpoint check would count
# the same pins, so only legality and the macros are checked.
TRIAL_EQUIV := $(TRIAL_DIR)/equiv_in

bank-trial-equiv: bank-trial-place
	$(TRIAL_ORFS) CHECK_ODB=3_place.odb CHECKS=legal NETLIST_OUT=$(abspath $(TRIAL_DIR)/placed.v) \
	  RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_place_checks run \
	  > $(TRIAL_DIR)/checks.log 2>&1 || true
	grep -E '^(check|FAIL)' $(TRIAL_DIR)/checks.log
	! grep -q '^FAIL' $(TRIAL_DIR)/checks.log
	rm -rf $(TRIAL_EQUIV)
	mkdir -p $(TRIAL_EQUIV)
	cp -r $(TRIAL_DIR)/stages $(TRIAL_EQUIV)/stages
	sed -E "s/^( SDFHx[1-3]_ASAP7_75t_L [^(]*\\()/\\1.SI(1'b0),\\n    /" $(TRIAL_DIR)/placed.v > $(TRIAL_EQUIV)/placed.v
	test $$(grep -c "SI(1'b0)" $(TRIAL_EQUIV)/placed.v) -eq $$(grep -cE '^ SDFHx[1-3]_' $(TRIAL_DIR)/placed.v)
	tools/equivalence.sh $(TRIAL_LEVEL) $(TRIAL_EQUIV) $(TRIAL_THREADS) $(EQUIV_WALL_S) $(TRIAL_SOURCES)
