# ============================================================================
# metal.mk : patched source copy for the counter ECO
# ============================================================================

# The metal ECO is made on the top that carries the ECO slices, so its copy
# holds the saturating accumulation's patches first and then the counters'.
METAL_DIR      := build/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_PATCHES   = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/counters/*.patch))

.PHONY: metal-sources

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Made again when a frozen source or a patch changes in content. A patch
# applies with no fuzz and never in reverse, and a hunk that fails stops
# the build.
$(METAL_DIR)/src.inputs: FORCE
	mkdir -p $(@D)
	find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha1sum > $@.new
	test -n "$(wildcard eco/counters/*.patch)" && sha1sum $(METAL_PATCHES) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_SRC)/patched.txt: $(METAL_DIR)/src.inputs
	rm -rf $(METAL_SRC) $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new
	cp -r $(ECO_TREES) $(METAL_SRC).new/
	for patch_file in $(METAL_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(METAL_SRC).new -i $(CURDIR)/$$patch_file < /dev/null || exit 1; \
	done
	mv $(METAL_SRC).new $(METAL_SRC)
	cp $< $@

metal-sources: $(METAL_SRC)/patched.txt
