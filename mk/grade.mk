# ============================================================================
# grade.mk : source lists and bench copy of the 1.3 GHz grade
# ============================================================================

GRADE_RTL_DIR := rtl/1300
GRADE_BUILD   := build/$(if $(filter fullrate,$(GRADE)),fullrate,1300)
GRADE_SRC     := $(GRADE_BUILD)/src

# The full-rate derivative is a layer over the grade: a file of rtl/fullrate/
# takes the place of the grade's or the release's file of its name
FULLRATE_RTL_DIR := rtl/fullrate
FULLRATE_FILES    = $(sort $(wildcard $(FULLRATE_RTL_DIR)/*.sv))
LAYER_RTL_DIR    := $(if $(filter fullrate,$(GRADE)),$(FULLRATE_RTL_DIR))
LAYER_FILES       = $(if $(LAYER_RTL_DIR),$(FULLRATE_FILES))

# ----------------------------------------------------------------------------
# Source lists by level
# ----------------------------------------------------------------------------
# A grade module replaces the release module of its name, and a module of
# the grade with no release file joins the level whose prefix it carries.
GRADE_CHANGED = $(sort $(wildcard $(GRADE_RTL_DIR)/*.sv))
GRADE_ADDED   = $(filter-out $(addprefix $(GRADE_RTL_DIR)/,$(notdir $(wildcard rtl/*.sv))),$(GRADE_CHANGED))

grade_file = $(firstword $(wildcard $(GRADE_RTL_DIR)/$(notdir $(1))) $(1))

GRADE_SOURCES_pme_slice := $(foreach file,$(SOURCES_pme_slice),$(call grade_file,$(file))) \
                           $(filter $(GRADE_RTL_DIR)/pme_slice%,$(GRADE_ADDED))
GRADE_SOURCES_pme_front := $(foreach file,$(SOURCES_pme_front),$(call grade_file,$(file))) \
                           $(filter $(GRADE_RTL_DIR)/pme_front%,$(GRADE_ADDED))
GRADE_SOURCES_pme_top   := $(foreach file,$(SOURCES_pme_top),$(call grade_file,$(file))) \
                           $(filter $(GRADE_RTL_DIR)/pme_top%,$(GRADE_ADDED))

# The derivative's lists are the grade's with each file replaced by its copy
# in rtl/fullrate/, and a new module there joins the level of its prefix
fullrate_file  = $(firstword $(wildcard $(FULLRATE_RTL_DIR)/$(notdir $(1))) $(1))
FULLRATE_ADDED = $(filter-out $(addprefix $(FULLRATE_RTL_DIR)/,$(notdir $(GRADE_CHANGED) $(wildcard rtl/*.sv))),$(FULLRATE_FILES))

LAYER_SOURCES_fullrate_pme_slice = $(foreach file,$(GRADE_SOURCES_pme_slice),$(call fullrate_file,$(file))) \
                                   $(filter $(FULLRATE_RTL_DIR)/pme_slice%,$(FULLRATE_ADDED))
LAYER_SOURCES_fullrate_pme_front = $(foreach file,$(GRADE_SOURCES_pme_front),$(call fullrate_file,$(file))) \
                                   $(filter $(FULLRATE_RTL_DIR)/pme_front%,$(FULLRATE_ADDED))
LAYER_SOURCES_fullrate_pme_top   = $(foreach file,$(GRADE_SOURCES_pme_top),$(call fullrate_file,$(file))) \
                                   $(filter $(FULLRATE_RTL_DIR)/pme_top%,$(FULLRATE_ADDED))
FULLRATE_UNPLACED = $(filter-out $(FULLRATE_RTL_DIR)/pme_slice% $(FULLRATE_RTL_DIR)/pme_front% \
                      $(FULLRATE_RTL_DIR)/pme_top%,$(FULLRATE_ADDED))

# A new module under any other name belongs to no level and must be placed
# in one before the lists can be trusted, so the list check fails on it.
GRADE_UNPLACED = $(filter-out $(GRADE_RTL_DIR)/pme_slice% $(GRADE_RTL_DIR)/pme_front% $(GRADE_RTL_DIR)/pme_top%,$(GRADE_ADDED))

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
# The grade's design files are written from the lists above and the release
# design files, and the check compares the committed ones with a fresh write.
GRADE_LEVELS  := pme_slice pme_front pme_top
GRADE_DESIGNS  = python3 scripts/grade_designs.py \
                   $(foreach level,$(GRADE_LEVELS),--sources $(level)="$(strip $(GRADE_SOURCES_$(level)))") \
                   $(addprefix --unplaced ,$(GRADE_UNPLACED))

.PHONY: grade-designs grade-designs-check grade-sources fullrate-designs fullrate-designs-check

FULLRATE_DESIGNS = python3 scripts/grade_designs.py --grade fullrate \
                     $(foreach level,$(GRADE_LEVELS),--sources $(level)="$(strip $(LAYER_SOURCES_fullrate_$(level)))") \
                     $(addprefix --unplaced ,$(FULLRATE_UNPLACED))

fullrate-designs:
	$(FULLRATE_DESIGNS)

fullrate-designs-check:
	$(FULLRATE_DESIGNS) --check

grade-designs:
	$(GRADE_DESIGNS)

grade-designs-check:
	$(GRADE_DESIGNS) --check

# ----------------------------------------------------------------------------
# Bench copy
# ----------------------------------------------------------------------------
# The copy holds the merged RTL, the bench and model with the saturation
# and counter patches, and the cases that the patched model writes. The
# stamp holds the digest of every input, so the copy is made again when one
# changes in content. The RTL patches are left out, because the grade
# carries both functions in its own RTL.
#
# The counters run loads the event counters by reaching into the design,
# which the sign-off bench may not do, so sign-off runs a second copy of
# the bench with the saturation patch alone, on the same cases, and the
# counters run is left to make grade-counters.
GRADE_PATCHES := eco/pme_tb.patch eco/counters/pme_tb.patch eco/pme_model.patch eco/counters/pme_model.patch

$(GRADE_BUILD)/src.inputs: FORCE
	mkdir -p $(@D)
	find rtl tb model -type f $(if $(LAYER_RTL_DIR),,-not -path 'rtl/fullrate/*') | LC_ALL=C sort | xargs sha1sum > $@.new
	sha1sum $(GRADE_PATCHES) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GRADE_SRC)/patched.txt: $(GRADE_BUILD)/src.inputs
	rm -rf $(GRADE_SRC) $(GRADE_SRC).new
	mkdir -p $(GRADE_SRC).new/rtl $(GRADE_SRC).new/tests/cases
	cp rtl/*.sv $(GRADE_SRC).new/rtl/
	if [ -n "$(GRADE_CHANGED)" ]; then cp $(GRADE_CHANGED) $(GRADE_SRC).new/rtl/; fi
	if [ -n "$(LAYER_FILES)" ]; then cp $(LAYER_FILES) $(GRADE_SRC).new/rtl/; fi
	cp -r tb model $(GRADE_SRC).new/
	for patch_file in $(GRADE_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(GRADE_SRC).new -i $(CURDIR)/$$patch_file < /dev/null || exit 1; \
	done
	mkdir -p $(GRADE_SRC).new/tb_without_loads
	cp tb/pme_tb.sv $(GRADE_SRC).new/tb_without_loads/
	patch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(GRADE_SRC).new/tb_without_loads \
	  -i $(CURDIR)/eco/pme_tb.patch pme_tb.sv < /dev/null
	python3 $(GRADE_SRC).new/model/pme_model.py selftest
	python3 $(GRADE_SRC).new/model/gen_cases.py --out $(GRADE_SRC).new/tests/cases
	mv $(GRADE_SRC).new $(GRADE_SRC)
	cp $< $@

grade-sources: $(GRADE_SRC)/patched.txt

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------
# Sign-off's function groups, the counters run that sign-off cannot hold,
# the two runs that must fail on release 1.3, and the quiet window checker
# on the grade RTL and on a copy with a short window. Coverage and mutants
# join the groups once every run passes on the grade RTL. Every step runs,
# and the target fails at the end if any failed.
GRADE_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci-grade-function
ci-grade-function:
	failed=0; \
	$(MAKE) --no-print-directory grade-designs-check || failed=1; \
	$(MAKE) --no-print-directory grade-sources || failed=1; \
	$(SIGNOFF) run signoff/pme_top_1300.toml --only $(GRADE_FUNCTION_CHECKS) -j $(SIGNOFF_J) \
	  --out $(CI_OUT)/grade_function || failed=1; \
	$(MAKE) --no-print-directory grade-counters || failed=1; \
	$(MAKE) --no-print-directory grade-counters-release || failed=1; \
	$(MAKE) --no-print-directory grade-saturate-release || failed=1; \
	$(MAKE) --no-print-directory grade-quiet-window || failed=1; \
	$(MAKE) --no-print-directory grade-quiet-window-short || failed=1; \
	test $$failed -eq 0

# The full-rate derivative's design file check, its bench copy, sign-off's
# function groups with coverage and mutants, the quiet window checker on its
# RTL and on a copy with a short window, and the tests of the mutant
# survivors on its RTL and on copies with each mutant. Every step runs, and
# the target fails at the end if any failed.
.PHONY: ci-fullrate-function
ci-fullrate-function:
	failed=0; \
	$(MAKE) --no-print-directory fullrate-designs-check || failed=1; \
	$(MAKE) --no-print-directory GRADE=fullrate grade-sources || failed=1; \
	$(SIGNOFF) run signoff/pme_top_fullrate.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) \
	  --out $(CI_OUT)/fullrate_function || failed=1; \
	$(MAKE) --no-print-directory GRADE=fullrate grade-quiet-window || failed=1; \
	$(MAKE) --no-print-directory GRADE=fullrate grade-quiet-window-short || failed=1; \
	$(MAKE) --no-print-directory GRADE=fullrate fullrate-survivor-tests || failed=1; \
	test $$failed -eq 0
