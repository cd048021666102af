# ============================================================================
# handoff.mk : hand-off views of every level and configuration
# ============================================================================
# Included by the root Makefile after flow.mk, top.mk, eco.mk and metal.mk, whose
# router, folders and routed databases it uses.

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
# The grade's views are checked at its own period
HANDOFF_PERIOD  := $(if $(filter 1300,$(GRADE)),769,833)

# The ECO slice's views, written by the eco target under the same names as
# a partition's own, and its routed database
ECO_SLICE_VIEWS ?= $(BUILD)/eco
ECO_SLICE_DB    ?= $(ECO_SLICE_VIEWS)/final.odb

# The top's layout merged with the ECO slice's GDS, also from the eco target
ECO_TOP_GDS     ?= $(BUILD)/eco/pme_top_final.gds

TOP_DB          = $(call routed_db,pme_top)
TOP_GDS_MERGED  = $(BUILD)/pme_top/final.gds

handoff_files = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
                $(1).lef $(1).v $(1).gds $(1)_pins.txt

# $(1) log; the router's run with the log kept, and the tail shown on failure.
# The braces end the recipe's shell, also inside a loop over corners.
handoff_router = $(ROUTER) -exit -no_init -threads $(HANDOFF_THREADS)
handoff_log    = > $(1) 2>&1 < /dev/null || { tail -20 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Constraints of both modes at every corner, checked by reading them back
# ----------------------------------------------------------------------------
# Each file is written by a session with its corner alone loaded, since
# sign-off refers the port delays of each corner to that corner's own mean
# register.
# $(1) configuration, $(2) level, $(3) routed database, $(4) SRAM views 0/1,
# $(5) views linked, where $$corner stands for the corner
define handoff_sdc
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  PME_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_WORK=$(abspath $(HANDOFF)/$(1)/work) HANDOFF_DB=$(abspath $(3)) \
	  HANDOFF_SRAMS=$(4) HANDOFF_VIEWS="$(abspath $(5))" HANDOFF_SDC_IN=$(abspath constraints/$(GRADE_DIR)$(2).sdc) \
	  HANDOFF_SDC_OUT=$(abspath $(HANDOFF)/$(1)/$(2)_$${mode}_$$corner.sdc) \
	  $(handoff_router) flow/handoff/sdc.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/sdc_$${mode}_$$corner.log); \
	  grep -E -H '$(UNMATCHED)' $(HANDOFF)/$(1)/work/sdc_$${mode}_$$corner.log; test $$? -eq 1 || exit 1; \
	  PME_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_WORK=$(abspath $(HANDOFF)/$(1)/work) HANDOFF_DB=$(abspath $(3)) \
	  HANDOFF_SRAMS=$(4) HANDOFF_VIEWS="$(abspath $(5))" \
	  HANDOFF_SDC_OUT=$(abspath $(HANDOFF)/$(1)/$(2)_$${mode}_$$corner.sdc) \
	  $(handoff_router) flow/handoff/sdc_check.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/sdc_check_$${mode}_$$corner.log); \
	  grep -E -H '$(UNMATCHED)' $(HANDOFF)/$(1)/work/sdc_check_$${mode}_$$corner.log; test $$? -eq 1 || exit 1; \
	  grep -E '^(func|shift) |^PASS' $(HANDOFF)/$(1)/work/sdc_check_$${mode}_$$corner.log; \
	done; done
endef

# ----------------------------------------------------------------------------
# Liberty views, each timed alone
# ----------------------------------------------------------------------------
# $(1) configuration, $(2) level
define handoff_liberty_check
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LIB=$(abspath $(HANDOFF)/$(1)/$(2)_$$corner.lib) HANDOFF_CELL=$(2) \
	  HANDOFF_WORK=$(abspath $(HANDOFF)/$(1)/work) HANDOFF_PERIOD=$(HANDOFF_PERIOD) \
	  $(handoff_router) flow/handoff/check_liberty.tcl \
	    $(call handoff_log,$(HANDOFF)/$(1)/work/liberty_$$corner.log); \
	  grep -E '^(view|input_path|input_setup_ps|output_path|clock_to_output_ps|checked_inputs|timed_outputs|unchecked_inputs|untimed_outputs|PASS) ' $(HANDOFF)/$(1)/work/liberty_$$corner.log; \
	done
endef

# ----------------------------------------------------------------------------
# Pin map and manifest
# ----------------------------------------------------------------------------
# $(1) configuration, $(2) level, $(3) routed database, $(4) sources
define handoff_finish
	HANDOFF_DB=$(abspath $(3)) HANDOFF_PINS=$(abspath $(HANDOFF)/$(1)/$(2)_pins.txt) \
	  $(handoff_router) flow/handoff/pins.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/pins.log)
	cd $(HANDOFF)/$(1) && ls $(call handoff_files,$(2)) > /dev/null
	{ echo "# configuration $(1), written by make from tools/handoff.mk"; \
	  echo "# sources"; sha1sum $(3) $(4); \
	  echo "# views"; cd $(HANDOFF)/$(1) && sha1sum $(call handoff_files,$(2)) $$(ls $(2)_*_clock.txt 2>/dev/null); } \
	  > $(HANDOFF)/$(1)/manifest.new
	mv $(HANDOFF)/$(1)/manifest.new $(HANDOFF)/$(1)/manifest.txt
endef

# ----------------------------------------------------------------------------
# Partitions: the views rule's files, copied, with constraints and checks
# ----------------------------------------------------------------------------
# $(1) configuration, $(2) level, $(3) folder of the level's views,
# $(4) routed database
define partition_handoff
$(HANDOFF)/$(1)/manifest.txt: $(3)/$(2).lef $(3)/final.gds $(4) constraints/$(GRADE_DIR)$(2).sdc \
    flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl flow/handoff/check_liberty.tcl \
    flow/handoff/pins.tcl flow/handoff/libraries.tcl
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/work
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2).gds
	cp $(3)/$(2).lef $(3)/$(2).v $(HANDOFF)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/$(2)_$$$$corner.lib $(3)/$(2)_$$$$corner.spef $(HANDOFF)/$(1)/ || exit 1; \
	  if [ -e $(3)/$(2)_$$$${corner}_clock.txt ]; then cp $(3)/$(2)_$$$${corner}_clock.txt $(HANDOFF)/$(1)/; fi; \
	done
	$$(call handoff_sdc,$(1),$(2),$(4),1,)
	$$(call handoff_liberty_check,$(1),$(2))
	$$(call handoff_finish,$(1),$(2),$(4),$(3)/final.gds $(3)/$(2).lef $(3)/$(2).v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib $(3)/$(2)_$(corner).spef))
endef

ifeq ($(GRADE),)
$(eval $(call partition_handoff,pme_slice,pme_slice,$(BUILD)/pme_slice,$(call routed_db,pme_slice)))
$(eval $(call partition_handoff,pme_front,pme_front,$(BUILD)/pme_front,$(call routed_db,pme_front)))
$(eval $(call partition_handoff,pme_slice_eco,pme_slice,$(ECO_SLICE_VIEWS),$(ECO_SLICE_DB)))
else
$(eval $(call partition_handoff,pme_slice_$(GRADE),pme_slice,$(BUILD)/pme_slice,$(call routed_db,pme_slice)))
$(eval $(call partition_handoff,pme_front_$(GRADE),pme_front,$(BUILD)/pme_front,$(call routed_db,pme_front)))
endif

# ----------------------------------------------------------------------------
# Top: own LEF, Liberty and parasitics, whole netlist and merged GDS
# ----------------------------------------------------------------------------
# $(1) slice configuration, $(2) corner, $(3) front end configuration
top_partition_views = $(HANDOFF)/$(1)/pme_slice_$(2).lib $(HANDOFF)/$(3)/pme_front_$(2).lib

# The top's Liberty is written from the functional constraints less their
# driving cells, with the configuration's partition views linked. The top
# layout is the same in every configuration. The partitions in the merged
# GDS must match those that the configuration hands off, and the ECO top
# must match the frozen one outside the slices. The SRAMs' Liberty is read
# for the top's constraints although the top holds no SRAM, because without
# it the written files lose the SRAMs' derate that flat timing applies.
# $(1) configuration, $(2) slice configuration, $(3) front end configuration,
# $(4) merged GDS, $(5) reference merge that must match outside the slices,
# $(6) routed top database, the frozen top's where empty
define top_handoff
$(HANDOFF)/$(1)/manifest.txt: $(HANDOFF)/$(2)/manifest.txt $(HANDOFF)/$(3)/manifest.txt \
    $(or $(6),$(TOP_DB)) $(4) constraints/$(GRADE_DIR)pme_top.sdc flow/handoff/top_views.tcl \
    flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl flow/handoff/check_liberty.tcl \
    flow/handoff/pins.tcl flow/handoff/libraries.tcl flow/handoff/check_cell.py \
    flow/handoff/block_pins.tcl $(5)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/work
	$$(call handoff_block_pins,$(1),pme_slice,$(2),$(or $(6),$(TOP_DB)))
	$$(call handoff_block_pins,$(1),pme_front,$(3),$(or $(6),$(TOP_DB)))
	$$(call handoff_sdc,$(1),pme_top,$(or $(6),$(TOP_DB)),1,$(call top_partition_views,$(2),$$$$corner,$(3)))
	for corner in $(HANDOFF_CORNERS); do \
	  grep -v '^set_driving_cell' $(HANDOFF)/$(1)/pme_top_func_$$$$corner.sdc > $(HANDOFF)/$(1)/work/timing_view_$$$$corner.sdc && \
	  ! grep -q set_driving_cell $(HANDOFF)/$(1)/work/timing_view_$$$$corner.sdc || exit 1; \
	  HANDOFF_NAME=pme_top HANDOFF_CORNER=$$$$corner HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) \
	  HANDOFF_DB=$(abspath $(or $(6),$(TOP_DB))) \
	  HANDOFF_VIEWS="$(abspath $(call top_partition_views,$(2),$$$$corner,$(3)))" \
	  HANDOFF_TIMING_SDC=$(abspath $(HANDOFF)/$(1)/work/timing_view_$$$$corner.sdc) \
	  $(handoff_router) flow/handoff/top_views.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/views_$$$$corner.log); \
	  grep -E -H '$(UNMATCHED)' $(HANDOFF)/$(1)/work/views_$$$$corner.log; test $$$$? -eq 1 || exit 1; \
	done
	cat $(HANDOFF)/$(2)/pme_slice.v $(HANDOFF)/$(3)/pme_front.v $(HANDOFF)/$(1)/work/pme_top_top.v \
	  > $(HANDOFF)/$(1)/pme_top.v
	$$(call handoff_liberty_check,$(1),pme_top)
	cp $(4) $(HANDOFF)/$(1)/pme_top.gds
	python3 flow/handoff/check_cell.py $(HANDOFF)/$(1)/pme_top.gds \
	  $(HANDOFF)/$(2)/pme_slice.gds pme_slice $(if $(5),--rest $(5))
	python3 flow/handoff/check_cell.py $(HANDOFF)/$(1)/pme_top.gds \
	  $(HANDOFF)/$(3)/pme_front.gds pme_front
	$$(call handoff_finish,$(1),pme_top,$(or $(6),$(TOP_DB)),$(4) $(HANDOFF)/$(2)/manifest.txt $(HANDOFF)/$(3)/manifest.txt)
endef

# The partition views handed off must have the outline and pins of the
# masters that the top was laid out with.
# $(1) top configuration, $(2) partition, $(3) partition configuration,
# $(4) routed top database
define handoff_block_pins
	HANDOFF_DB=$(abspath $(4)) HANDOFF_MASTER=$(2) HANDOFF_PINS=$(abspath $(HANDOFF)/$(1)/work/$(2)_pins_top.txt) \
	  $(handoff_router) flow/handoff/block_pins.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/$(2)_pins_top.log)
	HANDOFF_LEF=$(abspath $(HANDOFF)/$(3)/$(2).lef) HANDOFF_MASTER=$(2) \
	  HANDOFF_PINS=$(abspath $(HANDOFF)/$(1)/work/$(2)_pins_view.txt) \
	  $(handoff_router) flow/handoff/block_pins.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/$(2)_pins_view.log)
	cmp -s $(HANDOFF)/$(1)/work/$(2)_pins_top.txt $(HANDOFF)/$(1)/work/$(2)_pins_view.txt || \
	  (echo "FAIL $(HANDOFF)/$(3)/$(2).lef: outline or pins differ from the top's $(2)"; exit 1)
	echo "PASS $(HANDOFF)/$(3)/$(2).lef: outline and pins as in the top's layout"
endef

ifeq ($(GRADE),)
$(eval $(call top_handoff,pme_top,pme_slice,pme_front,$(TOP_GDS_MERGED),))
$(eval $(call top_handoff,pme_top_eco,pme_slice_eco,pme_front,$(ECO_TOP_GDS),$(TOP_GDS_MERGED)))

# The metal ECO's top carries the ECO slices. Its own layout differs from
# the frozen top's, so its merge has no reference outside the partitions.
METAL_TOP_DB  ?= $(METAL_RESULTS)/6_final.odb
METAL_TOP_GDS ?= $(METAL_DIR)/final.gds
$(eval $(call top_handoff,pme_top_metal,pme_slice_eco,pme_front,$(METAL_TOP_GDS),,$(METAL_TOP_DB)))
else
# The grade has no ECO: its top carries the grade's own partitions
$(eval $(call top_handoff,pme_top_$(GRADE),pme_slice_$(GRADE),pme_front_$(GRADE),$(TOP_GDS_MERGED),))
endif

# ----------------------------------------------------------------------------
# Flat timing from the views handed off
# ----------------------------------------------------------------------------
# The levels' netlists and parasitics of a top configuration are linked as
# flat-timing links those of the routed levels. The top's written
# constraints of each mode and corner are read, not the source ones, whose
# mean register in a flat session is taken over the partitions' registers as
# well and differs from the top's sign-off. Every mode and corner runs, and
# the target fails after the last one if any of them missed.
# $(1) top configuration, $(2) slice configuration, $(3) front end configuration
define flat_handoff
.PHONY: handoff-flat-$(1)
handoff-flat-$(1): $(HANDOFF)/$(1)/manifest.txt
	rm -rf $(HANDOFF)/$(1)/flat
	mkdir -p $(HANDOFF)/$(1)/flat
	ln -s $(abspath $(HANDOFF)/$(1)/work/pme_top_top.v) $(HANDOFF)/$(1)/flat/pme_top.v
	ln -s $(abspath $(HANDOFF)/$(2)/pme_slice.v) $(HANDOFF)/$(1)/flat/pme_slice.v
	ln -s $(abspath $(HANDOFF)/$(3)/pme_front.v) $(HANDOFF)/$(1)/flat/pme_front.v
	for corner in slow fast; do \
	  ln -s $(abspath $(HANDOFF)/$(1))/pme_top_$$$$corner.spef $(HANDOFF)/$(1)/flat/ && \
	  ln -s $(abspath $(HANDOFF)/$(2))/pme_slice_$$$$corner.spef $(HANDOFF)/$(1)/flat/ && \
	  ln -s $(abspath $(HANDOFF)/$(3))/pme_front_$$$$corner.spef $(HANDOFF)/$(1)/flat/ || exit 1; \
	done
	failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  FLAT_DIR=$(abspath $(HANDOFF)/$(1)/flat) FLAT_CORNER=$$$$corner PME_MODE=$$$$mode \
	  TOP_SDC=$(abspath $(HANDOFF)/$(1))/pme_top_$$$${mode}_$$$$corner.sdc \
	  $(handoff_router) scripts/flat_timing.tcl \
	    > $(HANDOFF)/$(1)/flat/timing_$$$${mode}_$$$$corner.txt 2>&1 < /dev/null || failed=1; \
	  echo "$(1) $$$$mode $$$$corner"; \
	  grep -E '^(setup|hold)_(wns|tns)_ps|^(PASS|FAIL) ' $(HANDOFF)/$(1)/flat/timing_$$$${mode}_$$$$corner.txt \
	    || tail -5 $(HANDOFF)/$(1)/flat/timing_$$$${mode}_$$$$corner.txt; \
	done; done; \
	test $$$$failed -eq 0
endef

ifeq ($(GRADE),)
$(eval $(call flat_handoff,pme_top,pme_slice,pme_front))
$(eval $(call flat_handoff,pme_top_eco,pme_slice_eco,pme_front))
$(eval $(call flat_handoff,pme_top_metal,pme_slice_eco,pme_front))
else
$(eval $(call flat_handoff,pme_top_$(GRADE),pme_slice_$(GRADE),pme_front_$(GRADE)))
endif

# ----------------------------------------------------------------------------
# Views read back by the tools that take them
# ----------------------------------------------------------------------------
# For each corner the router reads a configuration's abstract with its
# netlist, whose ports must be the abstract's pins, and the timer reads the
# corner's parasitics onto the linked netlist, the top's with each
# partition's under its instance (flow/handoff/readback.tcl). The Liberty
# views and the constraints are read back by the checks above.
# $(1) configuration, $(2) level, $(3) partition instances and their
# configurations' folders
define handoff_readback
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) HANDOFF_CELL=$(2) HANDOFF_CORNER=$$corner HANDOFF_PARTS="$(3)" \
	  $(handoff_router) flow/handoff/readback.tcl $(call handoff_log,$(HANDOFF)/$(1)/work/readback_$$corner.log); \
	  grep -E '^(abstract|netlist|parasitics|PASS) ' $(HANDOFF)/$(1)/work/readback_$$corner.log; \
	done
endef

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
ifeq ($(GRADE),)
HANDOFF_FROZEN := pme_slice pme_front pme_top
HANDOFF_ECO    := pme_slice_eco pme_top_eco

.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-flat
handoff: handoff-frozen handoff-eco handoff-metal

handoff-frozen: $(foreach configuration,$(HANDOFF_FROZEN),$(HANDOFF)/$(configuration)/manifest.txt)

# The ECO slice's views come from the eco target, which runs first
handoff-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(foreach configuration,$(HANDOFF_ECO),$(HANDOFF)/$(configuration)/manifest.txt)

# The metal top's layout comes from the metal-eco target, after the ECO
# slice's
handoff-metal: handoff-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF)/pme_top_metal/manifest.txt

# Flat timing of the top configurations, kept apart from the build of the
# views, since a timing miss is an open item of the design and not a fault
# of the views
handoff-flat:
	failed=0; \
	for configuration in pme_top pme_top_eco pme_top_metal; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-flat-$$configuration || failed=1; \
	done; \
	test $$failed -eq 0

else
# ----------------------------------------------------------------------------
# Entry points of the grade
# ----------------------------------------------------------------------------
HANDOFF_GRADE := pme_slice_$(GRADE) pme_front_$(GRADE) pme_top_$(GRADE)
GRADE_PARTS   := $(foreach slice,0 1 2 3,u_slice$(slice) $(abspath $(HANDOFF)/pme_slice_$(GRADE))) \
                 u_front $(abspath $(HANDOFF)/pme_front_$(GRADE))

.PHONY: handoff handoff-views handoff-readback handoff-flat
handoff: handoff-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-readback

handoff-views: $(foreach configuration,$(HANDOFF_GRADE),$(HANDOFF)/$(configuration)/manifest.txt)

handoff-readback:
	$(call handoff_readback,pme_slice_$(GRADE),pme_slice,)
	$(call handoff_readback,pme_front_$(GRADE),pme_front,)
	$(call handoff_readback,pme_top_$(GRADE),pme_top,$(GRADE_PARTS))

# Flat timing of the grade's top from its views
handoff-flat: handoff-flat-pme_top_$(GRADE)
endif
