# ============================================================================
# common.mk : settings shared by the 1.3 GHz grade's levels
# ============================================================================

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(GRADE_ROOT)/outline.mk

# The grade's own inputs are staged in a folder apart from the release's,
# since several of them share a file name with a release input.
GRADE_STAGED_DIR := $(WORK_HOME)/staged/$(DESIGN_NAME)/grade
grade_staged = $(if $(and $(WORK_HOME),$(1)),$(shell mkdir -p $(GRADE_STAGED_DIR) && \
  (cmp -s $(1) $(GRADE_STAGED_DIR)/$(notdir $(1)) || cp $(1) $(GRADE_STAGED_DIR)/$(notdir $(1))) && \
  echo $(GRADE_STAGED_DIR)/$(notdir $(1))),$(1))
unexport grade_staged
