# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

.DEFAULT_GOAL := help

LEVELS      := pme_slice pme_front pme_top
SIGNOFF     ?= signoff
SIGNOFF_J   ?= 12
# A release run records its figures in runs/signoff.csv, to be committed
SIGNOFF_RECORD ?=
CI_OUT      := build/ci

include tools/flow.mk
include tools/top.mk
include tools/sim.mk
include tools/eco_sim.mk
include mk/model.mk
include mk/eco.mk
include mk/metal.mk
include tools/metal_sim.mk
include mk/grade.mk
include tools/grade_sim.mk
include tools/eco.mk
include tools/metal.mk
include tools/handoff.mk
include tools/bank_trial.mk
include tools/releases.mk

.PHONY: help
help:
	@echo "make ci            checks run on every landing"
	@echo "make ci-grade-place  the 1.3 GHz grade's slice through placement, early sign-off and proof (in its make signoff)"
	@echo "make ci-release    release 1.3's slice through placement, its proof, early sign-off and floorplan checks"
	@echo "make ci-fullrate-function  the full-rate derivative's function checks, coverage and mutants included"
	@echo "make ci-fullrate-place  the full-rate derivative's slice through placement, early sign-off and proof"
	@echo "make GRADE=fullrate TARGET  any target of the grade for the full-rate derivative, signoff included"
	@echo "make doc-check     every committed .rst file read by docutils"
	@echo "make bench         every testbench run of the RTL"
	@echo "make model         model check of the bank pipeline (GRADE=1300 for the grade's)"
	@echo "make bank-trial    one bank of the grade at 769 ps through placement (bank-trial-grt on to global route)"
	@echo "make place         synthesis and placement of every level"
	@echo "make signoff       every level from a clean build through sign-off"
	@echo "make scan-shift    patterns through every scan chain of every level"
	@echo "make sram-clock-check  every SRAM clocked through its own gate"
	@echo "make spare-plan    spare cluster tables against every level's floorplan"
	@echo "make period-study  a release build's routed levels timed at STUDY_PERIOD ps (769)"
	@echo "make spare-check   spare clusters of every routed level and the ECO slice"
	@echo "make spare-images  pictures of every level with its spare clusters"
	@echo "make scan-wire     scan chain wire of every routed level"
	@echo "make top-overflow-check  no overflow left by the top's global route"
	@echo "make grt-overflow-check  no overflow left by the global route of any level"
	@echo "make fourstate     four-state run, no unknown control output after reset"
	@echo "make reset-entry   handshake outputs at the entry into reset (GRADE=1300 or fullrate for theirs)"
	@echo "make reset-entry-check  the routed top: the fall of rst_n reaches one register (reset-entry-synth: synthesized)"
	@echo "make eco           saturation ECO of the routed slice, its proof and the top's GDS"
	@echo "make eco-bench     testbench runs of the patched sources, saturation included"
	@echo "make metal-eco     saturating counters in metal on the routed top, from its spare cells"
	@echo "make metal-flat    flat timing and clock check of the top with the metal ECO"
	@echo "make metal-bench   testbench runs of the counter ECO's sources, counters included"
	@echo "make metal-bench-gate  counters run on the metal ECO's netlist of the whole block"
	@echo "make handoff       hand-off views of the frozen and ECO configurations"
	@echo "make GRADE=1300 handoff  hand-off views of the grade, read back; handoff-flat its flat timing from them"
	@echo "make release-netlists RELEASED_BUILD=DIR  releases 1.3 and 2.0 synthesized again and proved equal to the released netlists"
	@echo "make buffer-counts hold, clock and repair buffers of every level"
	@echo "make overview      layout picture of the top with its partitions (GRADE=1300 for the grade's)"
	@echo "make GRADE=1300 TARGET  any synthesis, layout or floorplan target for the 1.3 GHz grade"
	@echo "make GRADE=1300 signoff  the 1.3 GHz grade's levels from a clean build through sign-off"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: place
place: place-pme_slice place-pme_front place-pme_top

# Buffer counts and the overview picture, from the DEFs under build/
.PHONY: buffer-counts overview
buffer-counts:
	python3 scripts/buffer_counts.py

overview:
	python3 scripts/overview_image.py $(IMAGE_DIR)/pme_top_overview.png --top $(BUILD)/pme_top/final.def \
	  --slice $(BUILD)/pme_slice/final.def --front $(BUILD)/pme_front/final.def

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS, the partitions first, with the placed DEFs
# that the floorplan and utilization checks read, and the ECO is made on the
# routed slice. Each layout runs at the thread count its database was made
# with, since the router's results follow the thread count. The sign-off
# command then runs on each configuration in turn, one at a time, followed
# by the project's own checks. Every step runs, and the target fails at the
# end if any failed.
SIGNOFF_CONFIGS := pme_slice pme_front pme_top pme_slice_eco pme_top_eco pme_top_metal
CORES_pme_slice := 4
CORES_pme_front := 3
CORES_pme_top   := 8

.PHONY: signoff
ifeq ($(GRADE),)
signoff:
	$(MAKE) --no-print-directory spare-plan-pme_slice NUM_CORES=$(CORES_pme_slice)
	$(MAKE) --no-print-directory spare-plan-pme_front NUM_CORES=$(CORES_pme_front)
	$(MAKE) --no-print-directory spare-plan-pme_top NUM_CORES=$(CORES_pme_top)
	$(MAKE) --no-print-directory place-pme_slice route-pme_slice NUM_CORES=$(CORES_pme_slice)
	$(MAKE) --no-print-directory place-pme_front route-pme_front NUM_CORES=$(CORES_pme_front)
	$(MAKE) --no-print-directory views NUM_CORES=$(CORES_pme_slice)
	$(MAKE) --no-print-directory place-pme_top final-pme_top NUM_CORES=$(CORES_pme_top)
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory metal-eco
	failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) || failed=1; \
	done; \
	$(MAKE) --no-print-directory flat-extract NUM_CORES=$(CORES_pme_top) || failed=1; \
	$(MAKE) --no-print-directory reset-entry-check || failed=1; \
	$(MAKE) --no-print-directory targets-check NUM_CORES=$(CORES_pme_top) || failed=1; \
	$(MAKE) --no-print-directory eco-flat NUM_CORES=$(CORES_pme_top) || failed=1; \
	$(MAKE) --no-print-directory metal-flat || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory sram-clock-check || failed=1; \
	$(MAKE) --no-print-directory spare-check || failed=1; \
	$(MAKE) --no-print-directory scan-wire || failed=1; \
	$(MAKE) --no-print-directory top-overflow-check || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory fourstate || failed=1; \
	$(MAKE) --no-print-directory reset-start || failed=1; \
	$(MAKE) --no-print-directory reset-entry || failed=1; \
	$(MAKE) --no-print-directory eco-bench || failed=1; \
	$(MAKE) --no-print-directory eco-bench-frozen || failed=1; \
	$(MAKE) --no-print-directory metal-bench || failed=1; \
	$(MAKE) --no-print-directory metal-bench-frozen || failed=1; \
	$(MAKE) --no-print-directory metal-bench-gate || failed=1; \
	$(MAKE) --no-print-directory metal-bench-release || failed=1; \
	$(MAKE) --no-print-directory ci-release || failed=1; \
	test $$failed -eq 0

else
# The grade has no ECO. Its top is laid out at 4 threads, and every level's
# global routes must end with no overflow.
GRADE_SIGNOFF_CONFIGS := $(addsuffix _$(GRADE),pme_slice pme_front pme_top)
CORES_pme_top         := 4

signoff:
	$(MAKE) --no-print-directory spare-plan-pme_slice NUM_CORES=$(CORES_pme_slice)
	$(MAKE) --no-print-directory spare-plan-pme_front NUM_CORES=$(CORES_pme_front)
	$(MAKE) --no-print-directory spare-plan-pme_top NUM_CORES=$(CORES_pme_top)
	$(MAKE) --no-print-directory place-pme_slice route-pme_slice NUM_CORES=$(CORES_pme_slice)
	$(MAKE) --no-print-directory place-pme_front route-pme_front NUM_CORES=$(CORES_pme_front)
	$(MAKE) --no-print-directory views NUM_CORES=$(CORES_pme_slice)
	$(MAKE) --no-print-directory place-pme_top final-pme_top NUM_CORES=$(CORES_pme_top)
	$(MAKE) --no-print-directory grade-sources
	failed=0; \
	for config in $(GRADE_SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) || failed=1; \
	done; \
	$(MAKE) --no-print-directory flat-extract NUM_CORES=$(CORES_pme_top) || failed=1; \
	$(MAKE) --no-print-directory reset-entry-check || failed=1; \
	$(MAKE) --no-print-directory targets-check NUM_CORES=$(CORES_pme_top) || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory sram-clock-check || failed=1; \
	$(MAKE) --no-print-directory spare-check || failed=1; \
	$(MAKE) --no-print-directory scan-wire || failed=1; \
	$(MAKE) --no-print-directory grt-overflow-check || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory grade-fourstate || failed=1; \
	$(MAKE) --no-print-directory grade-reset-start || failed=1; \
	$(MAKE) --no-print-directory reset-entry || failed=1; \
	$(MAKE) --no-print-directory grade-bench || failed=1; \
	$(MAKE) --no-print-directory grade-counters || failed=1; \
	$(MAKE) --no-print-directory grade-counters-release || failed=1; \
	$(MAKE) --no-print-directory grade-saturate-release || failed=1; \
	if [ "$(GRADE)" = 1300 ]; then \
	  $(MAKE) --no-print-directory ci-grade-place NUM_CORES=8 SYNTH_THREADS=8 EQUIV_THREADS=8 || failed=1; \
	  $(MAKE) --no-print-directory ci-grade-early SYNTH_THREADS=8 || failed=1; \
	fi; \
	test $$failed -eq 0
endif

# Each SRAM clock pin driven by its own gate, in the routed partitions and,
# in release 1.3, the ECO slice
.PHONY: sram-clock-check
sram-clock-check:
	python3 scripts/check_sram_clocks.py pme_slice $(BUILD)/pme_slice/final.def
	python3 scripts/check_sram_clocks.py pme_front $(BUILD)/pme_front/final.def
ifeq ($(GRADE),)
	python3 scripts/check_sram_clocks.py pme_slice build/eco/final.def
endif

# Spare clusters in place, complete and unused, in the routed levels, the
# ECO slice and the top with the metal ECO, whose spares are listed in its
# used file. The grade's levels are held to its own tables, and every spare
# of the grade must be unused.
SPARES_USED ?= eco/counters/spares_used.csv

.PHONY: spare-check
ifeq ($(GRADE),)
spare-check:
	failed=0; \
	python3 scripts/check_spares.py pme_slice build/pme_slice/final.def || failed=1; \
	python3 scripts/check_spares.py pme_front build/pme_front/final.def || failed=1; \
	python3 scripts/check_spares.py pme_top build/pme_top/final.def --used $(SPARES_USED) || failed=1; \
	python3 scripts/check_spares.py pme_slice build/eco/final.def || failed=1; \
	python3 scripts/check_spares.py pme_top build/metal/final.def --used $(SPARES_USED) || failed=1; \
	test $$failed -eq 0
else
spare-check:
	failed=0; \
	for level in $(LEVELS); do \
	  python3 scripts/check_spares.py $$level $(BUILD)/$$level/final.def --table flow/$(GRADE)/$$level/spares.csv \
	    || failed=1; \
	done; \
	test $$failed -eq 0
endif

# Scan chain wire of every routed level, against 1.2 times that of release
# 1.0 (10.691, 4.216 and 7.642 mm, runs/release_1_2.rst)
SCAN_WIRE_LIMITS := --limit 12.829 --limit 5.059 --limit 9.170

.PHONY: scan-wire
scan-wire:
	python3 scripts/scan_wire.py $(SCAN_WIRE_LIMITS) $(BUILD)/pme_slice/final.def $(BUILD)/pme_front/final.def \
	  $(BUILD)/pme_top/final.def

# Pictures of every level with its spare clusters
.PHONY: spare-images
spare-images:
	mkdir -p doc/images
	python3 scripts/spare_image.py build/pme_slice/final.def doc/images/pme_slice_spares.png
	python3 scripts/spare_image.py --width 240 build/pme_front/final.def doc/images/pme_front_spares.png
	python3 scripts/spare_image.py --width 1200 --lef build/pme_slice/pme_slice.lef \
	  --lef build/pme_front/pme_front.lef build/pme_top/final.def doc/images/pme_top_spares.png

# ----------------------------------------------------------------------------
# Release 1.3 at another period
# ----------------------------------------------------------------------------
# The routed levels of a release build (STUDY_BUILD, with its sign-off run's
# parasitics) timed at STUDY_PERIOD ps with release 1.3's constraints, the
# period alone changed. The grade's specification, section 19.2, lists the
# groups that fail at 769 ps, and STUDY_MARGIN (ps) lists nearer ones too.
STUDY_BUILD  ?= build
STUDY_PERIOD ?= 769
STUDY_MARGIN ?= 0
STUDY_DIR    := build/period_study
STUDY_SLICE  := DEF=$(STUDY_BUILD)/eco/final.def SPEF=$(STUDY_BUILD)/signoff/pme_slice_eco/parasitics/SS.spef \
                SDC=pme_slice LEFS= LIBS=
STUDY_FRONT  := DEF=$(STUDY_BUILD)/pme_front/final.def SPEF=$(STUDY_BUILD)/signoff/pme_front/parasitics/SS.spef \
                SDC=pme_front LEFS= LIBS=
STUDY_TOP    := DEF=$(STUDY_BUILD)/pme_top/final.def SPEF=$(STUDY_BUILD)/signoff/pme_top/parasitics/SS.spef \
                SDC=pme_top LEFS="$(STUDY_BUILD)/pme_slice/pme_slice.lef $(STUDY_BUILD)/pme_front/pme_front.lef" \
                LIBS="$(STUDY_BUILD)/pme_slice/pme_slice_slow.lib $(STUDY_BUILD)/pme_front/pme_front_slow.lib"

# $(1) name, $(2) inputs
define period_study
	$(2); sed 's/^\( *set clock_period \)833$$/\1$(STUDY_PERIOD)/' constraints/$$SDC.sdc > $(STUDY_DIR)/$(1).sdc; \
	grep -q '^ *set clock_period $(STUDY_PERIOD)$$' $(STUDY_DIR)/$(1).sdc || { echo "FAIL $(1): no period in constraints/$$SDC.sdc"; exit 1; }; \
	PLATFORM_DIR=$(PLATFORM_DIR) STUDY_DEF=$$DEF STUDY_SPEF=$$SPEF STUDY_LEFS="$$LEFS" STUDY_LIBS="$$LIBS" \
	  STUDY_SDC=$(abspath $(STUDY_DIR)/$(1).sdc) STUDY_MARGIN=$(STUDY_MARGIN) STUDY_OUT=$(abspath $(STUDY_DIR)/$(1)_paths.txt) \
	  $(ROUTER) -exit -no_init -threads 4 scripts/period_study.tcl > $(STUDY_DIR)/$(1).log 2>&1 < /dev/null \
	  || { tail -20 $(STUDY_DIR)/$(1).log; exit 1; }; \
	grep -E '^study_' $(STUDY_DIR)/$(1).log; \
	python3 scripts/path_groups.py --below $(STUDY_MARGIN) --rows 20 $(STUDY_DIR)/$(1)_paths.txt
endef

.PHONY: period-study
period-study:
	mkdir -p $(STUDY_DIR)
	@echo "== pme_slice_eco at $(STUDY_PERIOD) ps"
	$(call period_study,pme_slice_eco,$(STUDY_SLICE))
	@echo "== pme_front at $(STUDY_PERIOD) ps"
	$(call period_study,pme_front,$(STUDY_FRONT))
	@echo "== pme_top at $(STUDY_PERIOD) ps"
	$(call period_study,pme_top,$(STUDY_TOP))

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------
# Function of release 1.3's RTL, the grade's and the derivative's, the
# handshake outputs of all three at the entry into reset, and the
# derivative's slice through global placement with its proof and the early
# sign-off of its every level. The layout checks of releases 1.3 and 2.0 run
# in their make signoff (ci-release, ci-grade-place and ci-grade-early).

# The plan check is seen to fail on release 1.2's front end table, which was
# planned before the rows above the row buffer stack were added.
STALE_SPARE_TABLE := tests/spares/pme_front_1_2.csv

.PHONY: ci ci-function ci-early ci-floorplan
ci:
	$(MAKE) --no-print-directory doc-check
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-grade-function GRADE_FUNCTION_CHECKS=lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory ci-fullrate-function
	$(MAKE) --no-print-directory reset-entry
	$(MAKE) --no-print-directory GRADE=1300 reset-entry
	$(MAKE) --no-print-directory GRADE=fullrate reset-entry
	$(MAKE) --no-print-directory ci-fullrate-place NUM_CORES=8 SYNTH_THREADS=8 EQUIV_THREADS=8
	$(MAKE) --no-print-directory ci-fullrate-early SYNTH_THREADS=8
	$(MAKE) --no-print-directory reset-entry-bad
	$(MAKE) --no-print-directory reset-entry-synth SYNTH_THREADS=8
	$(MAKE) --no-print-directory GRADE=1300 reset-entry-synth SYNTH_THREADS=8
	$(MAKE) --no-print-directory GRADE=fullrate reset-entry-synth SYNTH_THREADS=8

# Release 1.3's slice through placement with its proof, its early sign-off
# of every level, and its floorplan and spare plan checks. They left the
# checks on every landing when the derivative's joined them, to keep that
# run near 20 minutes, and make signoff runs them. Release 1.3's sources
# are shared, and make release-netlists holds its synthesized netlists to
# the released ones.
.PHONY: ci-release
ci-release:
	$(MAKE) --no-print-directory ci-place NUM_CORES=8 SYNTH_THREADS=8
	$(MAKE) --no-print-directory ci-equiv EQUIV_THREADS=8
	$(MAKE) --no-print-directory ci-early SYNTH_THREADS=8
	$(MAKE) --no-print-directory ci-floorplan

# Every committed reStructuredText file read by docutils, titles included
.PHONY: doc-check
doc-check:
	python3 scripts/rst_check.py

ci-function:
	$(SIGNOFF) run signoff/pme_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/function

ci-early: synth-pme_front synth-pme_top
	test -f $(CI_WORK)/placed.def
	$(SIGNOFF) run signoff/pme_slice.toml --early $(CI_WORK)/placed.def --out $(CI_OUT)/early_pme_slice
	$(SIGNOFF) run signoff/pme_front.toml --early build/pme_front/synth.v --out $(CI_OUT)/early_pme_front
	$(SIGNOFF) run signoff/pme_top.toml --early build/pme_top/synth.v --out $(CI_OUT)/early_pme_top

ci-floorplan:
	python3 scripts/check_floorplan.py pme_slice --def pme_slice=$(CI_WORK)/placed.def
	$(MAKE) --no-print-directory spare-plan NUM_CORES=8 SYNTH_THREADS=8
	python3 scripts/check_spares.py pme_front build/spare_plan/pme_front_floorplan.def --plan \
	  --table $(STALE_SPARE_TABLE) > build/spare_plan/stale_table.txt; test $$? -eq 1
	grep -E '^FAIL a row point .* 50.2 um' build/spare_plan/stale_table.txt

# ----------------------------------------------------------------------------
# Checks of the 1.3 GHz grade
# ----------------------------------------------------------------------------
# The grade's slice from a clean folder through global placement with its
# checks, its early sign-off on the placed DEF, and the proof of the placed
# netlist against the grade's RTL. They left the checks on every landing
# when the derivative's survivor tests joined them, to keep that run near
# 20 minutes, and the grade's make signoff runs them.
GRADE_CI_WORK := build/1300/ci/pme_slice

# The grade's front end and top from their synthesized netlists, and its
# placed slice against the grade's floorplan and scan targets
.PHONY: ci-grade-early
ci-grade-early:
	$(MAKE) --no-print-directory GRADE=1300 synth-pme_front synth-pme_top
	$(SIGNOFF) run signoff/pme_front_1300.toml --early build/1300/pme_front/synth.v --out $(CI_OUT)/early_pme_front_1300
	$(SIGNOFF) run signoff/pme_top_1300.toml --early build/1300/pme_top/synth.v --out $(CI_OUT)/early_pme_top_1300
	python3 scripts/check_floorplan.py pme_slice --grade 1300 --def pme_slice=$(GRADE_CI_WORK)/placed.def

.PHONY: ci-grade-place
ci-grade-place:
	$(MAKE) --no-print-directory ci-place GRADE=1300
	failed=0; \
	$(SIGNOFF) run signoff/pme_slice_1300.toml --early $(GRADE_CI_WORK)/placed.def \
	  --out $(CI_OUT)/early_pme_slice_1300 || failed=1; \
	$(MAKE) --no-print-directory ci-equiv GRADE=1300 || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Checks of the full-rate derivative
# ----------------------------------------------------------------------------
# The derivative's slice from a clean folder through global placement, its
# early sign-off and floorplan check on the placed DEF, and the proof of the
# placed netlist against the derivative's RTL.
FULLRATE_CI_WORK := build/fullrate/ci/pme_slice

.PHONY: ci-fullrate-place
ci-fullrate-place:
	$(MAKE) --no-print-directory ci-place GRADE=fullrate
	failed=0; \
	$(SIGNOFF) run signoff/pme_slice_fullrate.toml --early $(FULLRATE_CI_WORK)/placed.def \
	  --out $(CI_OUT)/early_pme_slice_fullrate || failed=1; \
	python3 scripts/check_floorplan.py pme_slice --grade fullrate --def pme_slice=$(FULLRATE_CI_WORK)/placed.def \
	  || failed=1; \
	$(MAKE) --no-print-directory ci-equiv GRADE=fullrate || failed=1; \
	test $$failed -eq 0

# The derivative's front end and top from their synthesized netlists
.PHONY: ci-fullrate-early
ci-fullrate-early:
	$(MAKE) --no-print-directory GRADE=fullrate synth-pme_front synth-pme_top
	failed=0; \
	$(SIGNOFF) run signoff/pme_front_fullrate.toml --early build/fullrate/pme_front/synth.v \
	  --out $(CI_OUT)/early_pme_front_fullrate || failed=1; \
	$(SIGNOFF) run signoff/pme_top_fullrate.toml --early build/fullrate/pme_top/synth.v \
	  --out $(CI_OUT)/early_pme_top_fullrate || failed=1; \
	test $$failed -eq 0
