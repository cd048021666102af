# ============================================================================
# releases.mk : releases 1.3 and 2.0 against their released netlists
# ============================================================================

# RELEASED_BUILD is the build folder of a release run, holding release 1.3's
# netlists under LEVEL/ and release 2.0's under 1300/LEVEL/. Their digests
# must match the committed list, and each netlist synthesized from this
# checkout is then compared with its released one, byte for byte and by
# eqcheck register by register.
RELEASED_BUILD  ?=
RELEASED_DIGESTS := runs/released_netlists.sha1
RELEASES_DIR     := build/releases

.PHONY: release-netlists
release-netlists:
	test -n "$(RELEASED_BUILD)" || { echo "FAIL RELEASED_BUILD names no release build"; exit 1; }
	cd $(RELEASED_BUILD) && grep -v '^#' $(CURDIR)/$(RELEASED_DIGESTS) | sha1sum -c -
	$(MAKE) --no-print-directory synth-pme_slice synth-pme_front synth-pme_top
	$(MAKE) --no-print-directory GRADE=1300 synth-pme_slice synth-pme_front synth-pme_top
	failed=0; \
	for netlist in $$(grep -v '^#' $(RELEASED_DIGESTS) | awk '{print $$2}'); do \
	  level=$$(basename $$(dirname $$netlist)); \
	  views=""; \
	  if [ $$level = pme_top ]; then \
	    views=$$(for part in pme_slice pme_front; do \
	      echo $(RELEASED_BUILD)/$$(dirname $$(dirname $$netlist))/$$part/$${part}_slow.lib; done); \
	  fi; \
	  tools/release_netlist.sh $$level $(RELEASED_BUILD)/$$netlist build/$$netlist \
	    $(RELEASES_DIR)/$$(dirname $$netlist) $(EQUIV_THREADS) $(EQUIV_WALL_S) $$views || failed=1; \
	done; \
	test $$failed -eq 0
