# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

.DEFAULT_GOAL := help

LEVELS      := pme_slice pme_front pme_top
SIGNOFF     ?= signoff
SIGNOFF_J   ?= 8
CI_OUT      := build/ci

include tools/flow.mk
include tools/top.mk
include tools/sim.mk
include mk/model.mk

.PHONY: help
help:
	@echo "make ci            checks run on every landing"
	@echo "make bench         every testbench run of the RTL"
	@echo "make model         model check of the bank pipeline"
	@echo "make place         synthesis and placement of every level"
	@echo "make signoff       every level from a clean build through sign-off"
	@echo "make scan-shift    patterns through every scan chain of every level"
	@echo "make fourstate     four-state run, no unknown control output after reset"
	@echo "make buffer-counts hold, clock and repair buffers of every level"
	@echo "make overview      layout picture of the top with its partitions"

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
	python3 scripts/overview_image.py doc/images/pme_top_overview.png

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS, the partitions first, with the placed DEFs
# that the floorplan and utilization checks read. The sign-off command then
# runs on each level in turn, followed by the project's own checks. Every step runs, and the target fails at the end if any failed.

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory place-pme_slice place-pme_front NUM_CORES=8
	$(MAKE) --no-print-directory route-pme_slice route-pme_front NUM_CORES=8
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory place-pme_top NUM_CORES=8
	$(MAKE) --no-print-directory final-pme_top NUM_CORES=8
	failed=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_J) || failed=1; \
	done; \
	$(MAKE) --no-print-directory flat-extract || failed=1; \
	$(MAKE) --no-print-directory targets-check || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory fourstate || failed=1; \
	$(MAKE) --no-print-directory reset-start || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------
# Function of the RTL (lock, design, bench, coverage and mutants), the slice through
# global placement with its equivalence proof, the early sign-off of every
# level, and the floorplan and scan check.

.PHONY: ci ci-function ci-early ci-floorplan
ci:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-place NUM_CORES=8 SYNTH_THREADS=8
	$(MAKE) --no-print-directory ci-equiv EQUIV_THREADS=8
	$(MAKE) --no-print-directory ci-early SYNTH_THREADS=8
	$(MAKE) --no-print-directory ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/pme_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/function

ci-early: synth-pme_front synth-pme_top
	test -f $(CI_WORK)/placed.def
	$(SIGNOFF) run signoff/pme_slice.toml --early $(CI_WORK)/placed.def --out $(CI_OUT)/early_pme_slice
	$(SIGNOFF) run signoff/pme_front.toml --early build/pme_front/synth.v --out $(CI_OUT)/early_pme_front
	$(SIGNOFF) run signoff/pme_top.toml --early build/pme_top/synth.v --out $(CI_OUT)/early_pme_top

ci-floorplan:
	python3 scripts/check_floorplan.py pme_slice --def pme_slice=$(CI_WORK)/placed.def
