# ============================================================================
# eco.mk : patched source copy for the slice ECO
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_TREES   := rtl tb model tests
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources FORCE
FORCE:

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The stamp holds the digest of every frozen source and every patch, so the
# copy is made again when either changes in content. A patch applies with no
# fuzz and never in reverse, and any hunk that fails stops the build.
$(ECO_DIR)/src.inputs: FORCE
	mkdir -p $(@D)
	find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha1sum > $@.new
	test -n "$(ECO_PATCHES)" && sha1sum $(ECO_PATCHES) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SRC)/patched.txt: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_TREES) $(ECO_SRC).new/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).new -i $(CURDIR)/$$patch_file < /dev/null || exit 1; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)
	cp $< $@

eco-sources: $(ECO_SRC)/patched.txt

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------
# The cells that the ECO removed are written into the sign-off configuration
# of the ECO slice, and checked against the last ECO run.
ECO_CONFIG := signoff/pme_slice_eco.toml

.PHONY: eco-except eco-except-check
eco-except:
	python3 eco/frozen_except.py $(ECO_DIR)/eco_changes.txt $(ECO_CONFIG)

eco-except-check:
	python3 eco/frozen_except.py --check $(ECO_DIR)/eco_changes.txt $(ECO_CONFIG)
