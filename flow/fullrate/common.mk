# ============================================================================
# common.mk : settings shared by the full-rate derivative's levels
# ============================================================================

FULLRATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The derivative's outlines take the place of the grade's
include $(FULLRATE_ROOT)/outline.mk

# The derivative's inputs are staged apart from the grade's, since they
# share file names
FULLRATE_STAGED_DIR := $(WORK_HOME)/staged/$(DESIGN_NAME)/fullrate
fullrate_staged = $(if $(and $(WORK_HOME),$(1)),$(shell mkdir -p $(FULLRATE_STAGED_DIR) && \
  (cmp -s $(1) $(FULLRATE_STAGED_DIR)/$(notdir $(1)) || cp $(1) $(FULLRATE_STAGED_DIR)/$(notdir $(1))) && \
  echo $(FULLRATE_STAGED_DIR)/$(notdir $(1))),$(1))
unexport fullrate_staged
