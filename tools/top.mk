# ============================================================================
# top.mk : top-level layout recipes
# ============================================================================
# Included by the root Makefile after flow.mk, whose tools and flow call it
# uses.

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Views are written from a partition database, one session a corner, from an
# SDC without the driving cells. VIEW_STAGE picks the database: 2_floorplan
# lets the top start before the partitions are placed.
VIEW_STAGE ?= 3_place
VIEW_DIR   := $(abspath $(BUILD)/pme_top/views)

.PHONY: views-pme_top
views-pme_top: $(foreach level,$(HARDENED),$(VIEW_DIR)/$(level)/$(level).lef)

define view_rule
$(VIEW_DIR)/$(1)/$(1).lef: $(call results_in,$(call flow_work,$(1)),$(1))/$(VIEW_STAGE).odb
	mkdir -p $$(@D)
	for corner in slow fast; do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_DIR=$$(@D) LEVEL_DB=$$< \
	  LEVEL_SDC=$(abspath constraints/$(GRADE_DIR)$(1).sdc) PME_MODE=func PME_TIMING_VIEW=1 \
	  PROJECT_ROOT=$(CURDIR) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/pme_top/abstract.tcl \
	    > $$(@D)/views_$$$$corner.log 2>&1 < /dev/null || (tail -20 $$(@D)/views_$$$$corner.log; exit 1); \
	done
	echo "$(VIEW_STAGE) $$<" > $$(@D)/source.txt
endef
$(foreach level,$(HARDENED),$(eval $(call view_rule,$(level))))

# TOP_VIEWS names the partition views of the layout: the final views of the
# partitions once they exist, else those written from their placement.
FINAL_VIEW_FILES = $(foreach level,$(HARDENED),$(BUILD)/$(level)/$(level).lef \
                     $(BUILD)/$(level)/$(level)_slow.lib $(BUILD)/$(level)/$(level)_fast.lib)
TOP_VIEWS ?= $(if $(filter-out $(wildcard $(FINAL_VIEW_FILES)),$(FINAL_VIEW_FILES)),$(VIEW_DIR),$(abspath $(BUILD)))
TOP_GDS     = $(foreach level,$(HARDENED),$(wildcard $(abspath $(BUILD)/$(level)/final.gds)))
TOP_FLOW    = PARTITION_VIEWS=$(TOP_VIEWS) ADDITIONAL_GDS="$(TOP_GDS)" \
              TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" TOP_ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) \
              TOP_HOLD_OPTIONS="$(TOP_HOLD_OPTIONS)" TOP_SLICE_PAD=$(TOP_SLICE_PAD) \
              SCAN_PORT_ENDS=$(TOP_SCAN_ORDER) SCAN_BRANCH_LEVELS=$(TOP_SCAN_ORDER) \
              SCAN_SEGMENT_MOVES=$(TOP_SCAN_MOVES) \
              $(if $(TOP_SCAN_GATE_COST),SCAN_GATE_COST=$(TOP_SCAN_GATE_COST))

# The top's tree is built without regard to the data paths. Built for
# timing, it clocked the density FIFO 33 ps before the mean of the top's
# registers, outside the 30 ps window of the port registers, and setup at
# the tree was 29 ps worse. It takes the slices' three largest buffers, so
# that the top's tree loses about as much of its delay as theirs from the
# slow to the fast corner. Braces keep the list whole on make's command line.
#
# Release 1.3 and the derivative bound the way between two cells of the
# tree to 60 um (-distance_between_buffers). The builder keeps it where the
# rows allow, and reports cells up to 95 um apart in release 1.3 and 153 um
# in the derivative, where channels lie far apart. Without the bound it
# drove the registers of one clock gate, which lie beside every slice, from
# one BUFx12f over nets of 200 to 350 um on M6 and M7, whose far loads saw
# up to 117 ps (release 1.3) and 128 ps (derivative) at SS against the
# specification's 60 ps. Larger drivers on those nets moved the worst by
# under 4 ps, since the wire's own resistance sets the slew there. The
# derivative's step puts the tree's large drivers beside the straps of
# their rows (flow/fullrate/pme_top/cts_repair.tcl), since the bounded tree
# set three of them beyond the one pair of straps of a west channel row.
TOP_CLOCK_REACH := $(if $(filter 1300,$(GRADE)),,-distance_between_buffers 60)
TOP_CTS_OPTIONS := -no_timing -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                   -root_buf BUFx24_ASAP7_75t_SL $(TOP_CLOCK_REACH)

# Release 1.3's tree so built reaches the top's registers some 28 ps after
# the slices' at SS, which no delay on the top's own branch takes back, so
# the slices' clock pins get a delay on the trunk's last net
# (flow/pme_top/cts_repair.tcl).
TOP_SLICE_PAD := $(if $(GRADE),0,1)

# The scan reorder of release 1.3's and the derivative's tops starts and
# ends each chain at its ports, counts only branching levels of the tree
# between two leaves, and moves short stretches of flops after the
# reversals (flow/scan_reorder.tcl). The derivative's deeper tree otherwise
# took its scan wire from 13.636 to 14.057 mm. Release 1.3 moves stretches
# of up to three flops, the derivative up to eight: with three, the
# derivative's top read 13.513 mm; with eight, release 1.3's top ended its
# tree step 61 ps short of setup on the force FIFO's read paths, which the
# slew repair that closes the step had buffered.
#
# A link across clock gates costs the derivative's order 50 um for each
# level of the tree between them, not 100. With 100 and the tree's large
# drivers moved beside the straps its scan wire read 13.570 mm: the order
# was that of the trial at 13.501 mm, but the legalizations after it put
# some 700 flops up to 15 um elsewhere. With 50 it read 13.123 mm, and its
# two chains change clock gate 16 and 41 times, against 15 and 39 with 100.
TOP_SCAN_ORDER     := $(if $(filter 1300,$(GRADE)),0,1)
TOP_SCAN_MOVES     := $(if $(filter 1300,$(GRADE)),0,$(if $(GRADE),8,3))
TOP_SCAN_GATE_COST := $(if $(filter fullrate,$(GRADE)),50)

# laypnr's hold repair also pads ends that already meet the hold margin,
# unless told not to. After routing in release 1.0 it met 116 ends below its
# 4 ps margin with 1,509 buffers, most of them on ends that had 10 to 50 ps
# in hand, such as every slice force output into the return registers. With
# -hold_missed_only the same repair of a routed top took 38 buffers where it
# had taken 1,109.
TOP_HOLD_OPTIONS := -hold_missed_only

# Repair on the extracted routes, as the partitions do, but without moving
# register clocks, which would take port registers out of their window. The
# barred cells are named again, since the routing step does not apply them
# and an HB1xp67 hold buffer on a 63 um wire broke the slew limit.
# -skip_design: its slew repair buffered some 1,600 nets over the partitions
# in every round (setup -113 to -159 ps), so every round was undone and a
# 6 ps hold miss on a scan input stayed. The repair's own reading of setup
# came out up to 10 ps above that of the final extraction, and in release
# 1.2's first build 12.6 ps above sign-off's on the inputs into the front
# end, whose hold buffers the repair had added, hence the margin of 25 ps.
# Once no end was padded past the margin, sign-off read the front end's
# outputs into the top's registers 6 to 9 ps below the repair's reading, so
# hold is repaired to 15 ps, up from 4, the margin of the tree step.
# In release 1.3 the setup margin of 25 ps stopped the hold repair at the
# front end's particle inputs (3.9 ps by the repair's reading, -2.9 to
# -7.3 ps by sign-off's), whose setup sign-off read at +35 ps, so the setup
# margin is 15 ps (sign-off then read +26.0 ps setup, +3.3 ps hold).
#
# The constraints written at the tree step count the port budgets from the
# register that sat at the mean clock arrival then. Once routed, that
# register of release 1.3 was clocked 11 ps later than the mean at FF and
# 15 ps at SS, so the repair read every input's hold that much better and
# its setup that much worse than sign-off (11.2 against 3.3 ps of hold). The
# grade's repair extracts first and reads the constraints again, so that
# the register is chosen on the routed clock; on the 1.3 top its readings
# then lay within 1 ps of sign-off's (+15.0 / +5.8 against +15.9 / +4.8 ps).
# The grade's repair reads the constraints again on the routed clock, so
# its hold readings lie within 1 ps of sign-off's and the 15 ps kept for
# release 1.2's misreading would only pad its port inputs (particle_data
# into the pin register met hold by 15 ps and missed setup by 17.8 ps).
#
# The derivative's first full pass read the register port's hold at FF
# 4.6 ps below the repair's reading of 6 ps (+1.4 ps into
# u_control.read_word), so its repair pads to 10 ps, with the 15 ps setup
# margin still held.
TOP_ROUTE_HOLD_MARGIN := $(if $(filter fullrate,$(GRADE)),10,$(if $(filter 1300,$(GRADE_LINE)),6,15))

# The grade's repair reads the port delays as sign-off does, each corner
# against its own mean register (flow/1300/pme_top/port_reference.tcl).
#
# The grade's rounds keep any gain. Weighed against total slack, the fourth
# round of hold padding on the particle inputs was undone and left them
# 2.7 ps short at FF with 40 ps of setup in hand.
TOP_ROUTE_GAINS := $(if $(filter 1300,$(GRADE_LINE)),-all_gains)

# The grade's repair pads with SLVT buffers alone (flow/1300/pme_top/hold_cells.tcl),
# whose delay grows less from FF to SS than an RVT buffer's.

# The grade's outputs are held 20 ps beyond their budget in that repair,
# since flat timing reads them from a slice's register
# (flow/1300/pme_top/port_reference.tcl). The derivative's 833 ps left its
# outputs 15 ps in hand flat without it.
TOP_OUTPUT_MARGIN := $(if $(filter 1300,$(GRADE)),20,0)

TOP_ROUTE_REPAIR := $(abspath $(BUILD)/pme_top/route_repair.tcl)
$(TOP_ROUTE_REPAIR): tools/top.mk $(if $(filter 1300,$(GRADE_LINE)),flow/1300/pme_top/port_reference.tcl flow/1300/pme_top/hold_cells.tcl)
	mkdir -p $(@D)
	echo 'set_dont_use $$::env(DONT_USE_CELLS)' > $@
	$(if $(filter 1300,$(GRADE_LINE)),echo 'source $(abspath flow/1300/pme_top/hold_cells.tcl)' >> $@)
	$(if $(filter 1300,$(GRADE_LINE)),echo 'extract_parasitics -ext_model_file $$::env(RCX_RULES) -for_timing' >> $@)
	$(if $(filter 1300,$(GRADE_LINE)),echo 'set ::clock_tree_built 1' >> $@)
	$(if $(filter 1300,$(GRADE_LINE)),echo 'set ::output_margin $(TOP_OUTPUT_MARGIN)' >> $@)
	$(if $(filter 1300,$(GRADE_LINE)),echo 'source $(abspath flow/1300/pme_top/port_reference.tcl)' >> $@)
	$(if $(filter 1300,$(GRADE_LINE)),echo 'set_propagated_clock [all_clocks]' >> $@)
	echo 'repair_routed_timing -setup_margin 15 -hold_margin $(TOP_ROUTE_HOLD_MARGIN) -more_rounds$(if $(TOP_ROUTE_GAINS), $(TOP_ROUTE_GAINS)) -skip_design -hold_args [list $(TOP_HOLD_OPTIONS)] -extract_args [list -ext_model_file $$::env(RCX_RULES)]' >> $@

# ----------------------------------------------------------------------------
# Placement of the top
# ----------------------------------------------------------------------------
# The timing report loads the slow corner alone, with the partitions' slow
# views, so that no figure mixes corners.
TOP_WORK    = $(call flow_work,pme_top)
TOP_RESULTS = $(call results_in,$(TOP_WORK),pme_top)
TOP_NETLIST = $(abspath $(BUILD)/pme_top/synth.v)

# The flow gets -o on the netlist, so a new netlist alone would not rebuild
# 1_synth.odb, and every stage would read the old one. The database goes
# whenever the copy in the results differs.
define top_netlist_check
	cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || rm -f $(TOP_RESULTS)/1_synth.odb
endef

.PHONY: place-pme_top image-pme_top
place-pme_top: $(BUILD)/pme_top/synth.v $(if $(filter $(VIEW_DIR),$(TOP_VIEWS)),views-pme_top)
	$(top_netlist_check)
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_FLOW) $(TOP_RESULTS)/3_place.odb)
	grep -E -H '$(UNMATCHED)' $(TOP_WORK)/logs/asap7/pme_top/base/*.log; test $$? -eq 1
	RESULTS_DIR=$(TOP_RESULTS) PARTITION_VIEWS=$(TOP_VIEWS) PROJECT_ROOT=$(CURDIR) \
	  TOP_SDC=$(call sdc_of,pme_top) PME_MODE=func PLACED_DEF=$(abspath $(BUILD)/pme_top/3_place.def) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/pme_top/report_placed.tcl \
	  > $(BUILD)/pme_top/placed_report.txt 2>&1 < /dev/null || (tail -20 $(BUILD)/pme_top/placed_report.txt; exit 1)
	grep -E '^(wns_ps|tns_ps|hold_wns_ps|cells|cell_area_um2) ' $(BUILD)/pme_top/placed_report.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) image-pme_top

.PHONY: groups-pme_top
groups-pme_top:
	RESULTS_DIR=$(TOP_RESULTS) PARTITION_VIEWS=$(TOP_VIEWS) PROJECT_ROOT=$(CURDIR) GROUP_PATHS=$(GROUP_PATHS) \
	  TOP_SDC=$(call sdc_of,pme_top) PME_MODE=func \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/report_groups.tcl \
	  > $(BUILD)/pme_top/placed_paths.txt 2>&1 < /dev/null || (tail -20 $(BUILD)/pme_top/placed_paths.txt; exit 1)
	python3 scripts/path_groups.py $(BUILD)/pme_top/placed_paths.txt | tee $(BUILD)/pme_top/placed_groups.txt

# The viewer's save_image writes no file offscreen, so the layout viewer's
# Python module draws the picture
image-pme_top:
	mkdir -p $(IMAGE_DIR)
	PARTITION_VIEWS=$(TOP_VIEWS) DESIGN_DEF=$(abspath $(BUILD)/pme_top/3_place.def) \
	  IMAGE=$(abspath $(IMAGE_DIR)/pme_top_placed.png) \
	  klayout -zz -r flow/pme_top/image.py > $(BUILD)/pme_top/image.log 2>&1 < /dev/null \
	  || (tail -20 $(BUILD)/pme_top/image.log; exit 1)

# ----------------------------------------------------------------------------
# Clock tree and routing of the top
# ----------------------------------------------------------------------------
.PHONY: cts-pme_top grt-pme_top route-pme_top finish-pme_top final-pme_top
cts-pme_top: $(BUILD)/pme_top/synth.v $(TOP_ROUTE_REPAIR)
	$(top_netlist_check)
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_FLOW) $(TOP_RESULTS)/4_cts.odb)
	grep -E -H '$(UNMATCHED)' $(TOP_WORK)/logs/asap7/pme_top/base/*.log; test $$? -eq 1
	$(call top_report,4_cts,placement,cts)

# Overflow and timing are judged here, before the detailed router runs.
# The router prints the overflow of every round but the last (GRT-9038), and
# stops once a round leaves none, so its last such line can show a track that
# the final round cleared. The overflow of the routes is the last column of
# the Total row of its final congestion report (GRT-0096), and the target
# fails if that report is missing.
TOP_GRT_LOG = $(call grt_log,pme_top)

# The release's own check: no overflow left in the top's final routes
.PHONY: top-overflow-check grt-overflow-check
top-overflow-check:
	@$(call overflow_of,pme_top,$(TOP_GRT_LOG))

# Every level's final routes, the grade's sign-off check. GRT_LOG_<level>
# on the command line names another log for a level.
OVERFLOW_LEVELS := pme_slice pme_front pme_top

grt-overflow-check:
	@failed=0; \
	$(foreach level,$(OVERFLOW_LEVELS),$(call overflow_of,$(level),$(or $(GRT_LOG_$(level)),$(call grt_log,$(level)))) || failed=1; ) \
	test $$failed -eq 0

grt-pme_top: cts-pme_top
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb)
	grep -E 'GRT-0018' $(TOP_GRT_LOG)
	awk '/GRT-0096/ { final = 1 } final && $$1 == "Total" { print "global route overflow " $$NF " tracks"; found = 1; exit } \
	  END { exit !found }' $(TOP_GRT_LOG)
	$(call top_report,5_1_grt,global_routing,grt)

route-pme_top: grt-pme_top
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_FLOW) $(TOP_RESULTS)/5_route.odb)
	grep -E 'DRT-0199' $(TOP_WORK)/logs/asap7/pme_top/base/5_2_route.log | tail -1

finish-pme_top: route-pme_top
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_FLOW) $(TOP_WORK)/logs/asap7/pme_top/base/6_report.log)
	cp $(TOP_RESULTS)/6_final.def $(BUILD)/pme_top/final.def
	cp $(TOP_RESULTS)/6_final.v $(BUILD)/pme_top/final.v
	echo "$(TOP_VIEWS)" > $(BUILD)/pme_top/final_views.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) routed-image-pme_top

# The GDS merge needs every partition's GDS. Without them the flow would
# write a top with empty partition cells, so it stops instead. The merge
# adds up the shapes of same-named cells, and the front end's VIA45 has a
# wider M5 than the slices', so each partition's own cells are restored
# from its GDS afterwards.
final-pme_top: finish-pme_top
	test $(words $(TOP_GDS)) -eq $(words $(HARDENED)) || (echo "partition GDS missing: $(TOP_GDS)"; exit 1)
	$(call orfs_run,pme_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_FLOW) $(TOP_RESULTS)/6_final.gds)
	python3 scripts/gds_unique.py $(TOP_RESULTS)/6_final.gds $(BUILD)/pme_top/final.gds \
	  $(foreach level,$(HARDENED),--library $(level)=$(abspath $(BUILD)/$(level)/final.gds))

# The grade prices the global routes by the extraction rules. The
# platform's layer values read the 1.3 top's setup at -117.2 ps there,
# against +1.6 ps once routed and before the repair; the rules read
# -36.6 ps. At placement the rules read -97.3 ps against +15.2 ps with the
# platform's values, so placement keeps them.
TOP_ESTIMATE_HOOK := $(if $(filter 1300,$(GRADE_LINE)),$(abspath tools/estimate_rules.tcl))

# $(1) stage, $(2) parasitics, $(3) report name; slow setup and fast hold
define top_report
	for corner in slow fast; do \
	  STAGE_DB=$(TOP_RESULTS)/$(1).odb REPORT_PARASITICS=$(2) REPORT_CORNER=$$corner \
	  ESTIMATE_HOOK=$(if $(filter global_routing,$(2)),$(TOP_ESTIMATE_HOOK)) \
	  PARTITION_VIEWS=$(TOP_VIEWS) TOP_SDC=$(call sdc_of,pme_top) PME_MODE=func PROJECT_ROOT=$(CURDIR) \
	  STAGE_SPEF=$(TOP_RESULTS)/6_final.spef \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/pme_top/report_stage.tcl \
	  > $(BUILD)/pme_top/$(3)_$$corner.txt 2>&1 < /dev/null || (tail -20 $(BUILD)/pme_top/$(3)_$$corner.txt; exit 1); \
	  grep -E '^(slow|fast)_[a-z_0-9]+ ' $(BUILD)/pme_top/$(3)_$$corner.txt; \
	done
endef

.PHONY: routed-image-pme_top
routed-image-pme_top:
	mkdir -p $(IMAGE_DIR)
	python3 scripts/routed_image.py --width 900 $(foreach level,$(HARDENED),--lef $(TOP_VIEWS)/$(level)/$(level).lef) \
	  $(BUILD)/pme_top/final.def $(IMAGE_DIR)/pme_top_routed.png > $(BUILD)/pme_top/routed_image.log 2>&1 \
	  || (tail -5 $(BUILD)/pme_top/routed_image.log; exit 1)

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
# Each level's netlist and parasitics come from its own routed database.
# Every mode and corner runs, and the target fails after the last one if
# any of them missed.
FLAT_DIR   := $(abspath $(BUILD)/pme_top/flat)
FLAT_LEVELS = pme_slice pme_front pme_top
routed_db   = $(call results_in,$(call flow_work,$(1)),$(1))/6_final.odb

.PHONY: flat-extract flat-timing clock-tree-check targets-check
flat-extract:
	mkdir -p $(FLAT_DIR)
	for level in $(FLAT_LEVELS); do \
	  LEVEL=$$level LEVEL_DB=$(call routed_db,$$level) FLAT_DIR=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) scripts/flat_extract.tcl \
	    > $(FLAT_DIR)/extract_$$level.log 2>&1 < /dev/null || (tail -5 $(FLAT_DIR)/extract_$$level.log; exit 1); \
	done

flat-timing:
	failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$$corner PME_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	  TOP_SDC=$(call sdc_of,pme_top) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/timing_$${mode}_$$corner.txt 2>&1 < /dev/null || failed=1; \
	  echo "$$mode $$corner"; \
	  grep -E '^(setup|hold)_(wns|tns)_ps|^(PASS|FAIL) ' $(FLAT_DIR)/timing_$${mode}_$$corner.txt \
	    || tail -5 $(FLAT_DIR)/timing_$${mode}_$$corner.txt; \
	done; done; \
	test $$failed -eq 0

clock-tree-check:
	python3 scripts/clock_tree_check.py $(FLAT_DIR)

# The sign-off command judges neither these targets nor flat timing
targets-check:
	failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing || failed=1; \
	python3 scripts/clock_tree_check.py $(FLAT_DIR) || failed=1; \
	python3 scripts/check_targets.py $(if $(GRADE),--grade $(GRADE)) || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Spare plan against every level's floorplan
# ----------------------------------------------------------------------------
# Each level's cluster table is held to the rows of its own floorplan before
# anything is placed, so that a table left behind by a change of the rows
# fails in minutes. The partitions' floorplans are those that their layout
# goes on from. The top's floorplan is made in a folder of its own, from
# views of the partitions' floorplans, whose outlines and halos set its rows
# as the final views do.
PLAN_DIR       := $(abspath $(BUILD)/spare_plan)
PLAN_VIEWS     := $(PLAN_DIR)/views
PLAN_TOP_WORK  := $(PLAN_DIR)/pme_top_flow
PLAN_TOP_FLOOR := $(call results_in,$(PLAN_TOP_WORK),pme_top)/2_floorplan.odb

# $(1) level, $(2) work folder, $(3) netlist, $(4) flow settings
define floorplan_def
	mkdir -p $(PLAN_DIR)
	$(call orfs_for,$(1),$(2),$(3)) $(4) DEF_OUT=$(PLAN_DIR)/$(1)_floorplan.def \
	  RUN_SCRIPT=$(CURDIR)/flow/floorplan_def.tcl RUN_LOG_NAME_STEM=2_spare_plan run \
	  > $(PLAN_DIR)/$(1)_def.log 2>&1 || (tail -20 $(PLAN_DIR)/$(1)_def.log; exit 1)
	python3 scripts/check_spares.py $(1) $(PLAN_DIR)/$(1)_floorplan.def --plan $(if $(GRADE),--table flow/$(GRADE)/$(1)/spares.csv)
endef

.PHONY: spare-plan spare-plan-pme_slice spare-plan-pme_front spare-plan-pme_top
spare-plan: spare-plan-pme_slice spare-plan-pme_front spare-plan-pme_top

spare-plan-pme_slice spare-plan-pme_front: spare-plan-%: $(BUILD)/%/synth.v
	$(call orfs_run,$*,$(call flow_work,$*),$(abspath $<),$(call stage_of,$*,2_floorplan.odb) $(call stage_of,$*,2_floorplan.sdc))
	$(call floorplan_def,$*,$(call flow_work,$*),$(abspath $<),)

spare-plan-pme_top: $(BUILD)/pme_top/synth.v spare-plan-pme_slice spare-plan-pme_front
	rm -rf $(PLAN_VIEWS) $(PLAN_TOP_WORK)
	for level in $(HARDENED); do for corner in slow fast; do \
	  mkdir -p $(PLAN_VIEWS)/$$level; \
	  LEVEL=$$level VIEW_CORNER=$$corner VIEW_DIR=$(PLAN_VIEWS)/$$level \
	  LEVEL_DB=$(call results_in,$(abspath $(BUILD))/$$level/flow,$$level)/2_floorplan.odb \
	  LEVEL_SDC=$(abspath constraints)/$(GRADE_DIR)$$level.sdc PME_MODE=func PME_TIMING_VIEW=1 PROJECT_ROOT=$(CURDIR) \
	  $(ROUTER) -exit -no_init -threads $(NUM_CORES) flow/pme_top/abstract.tcl \
	    > $(PLAN_VIEWS)/$$level/views_$$corner.log 2>&1 < /dev/null || (tail -20 $(PLAN_VIEWS)/$$level/views_$$corner.log; exit 1); \
	done; done
	$(call orfs_run,pme_top,$(PLAN_TOP_WORK),$(TOP_NETLIST),PARTITION_VIEWS=$(PLAN_VIEWS) $(PLAN_TOP_FLOOR) $(PLAN_TOP_FLOOR:.odb=.sdc))
	$(call floorplan_def,pme_top,$(PLAN_TOP_WORK),$(TOP_NETLIST),PARTITION_VIEWS=$(PLAN_VIEWS))

# ----------------------------------------------------------------------------
# Floorplan check of every level
# ----------------------------------------------------------------------------
.PHONY: check-floorplan
check-floorplan:
	PARTITION_VIEWS=$(TOP_VIEWS) python3 scripts/check_floorplan.py $(if $(GRADE),--grade $(GRADE))

# ----------------------------------------------------------------------------
# Reset entry
# ----------------------------------------------------------------------------
# The fall of rst_n, through the synchronizer's clears, must reach the data
# input of one register only, within the bound that the interface gives
# rst_n. The synthesized top is read by structure alone, the routed top with
# its parasitics and the partitions' slow views. The bad netlist in tests/
# holds two such registers, and the check must fail on it.
RESET_ENTRY_LIMIT_PS := 400
RESET_ENTRY_BAD      := tests/reset_entry/two_registers.v

# $(1) netlist, $(2) views, $(3) parasitics, $(4) report
define reset_entry
	PLATFORM_DIR=$(PLATFORM_DIR) RESET_ENTRY_LIMIT_PS=$(RESET_ENTRY_LIMIT_PS) RESET_ENTRY_NETLIST=$(abspath $(1)) \
	  RESET_ENTRY_VIEWS="$(2)" RESET_ENTRY_SPEF=$(3) \
	  $(ROUTER) -exit -no_init -threads 2 scripts/reset_entry.tcl > $(4) 2>&1 < /dev/null; status=$$?; \
	  grep -E '^(reaches|PASS|FAIL) ' $(4) || tail -5 $(4); exit $$status
endef

.PHONY: reset-entry-synth reset-entry-check reset-entry-bad
reset-entry-synth: $(BUILD)/pme_top/synth.v
	$(call reset_entry,$<,,,$(BUILD)/pme_top/reset_entry_synth.txt)

reset-entry-check:
	test -f $(BUILD)/pme_top/final.v && test -f $(TOP_RESULTS)/6_final.spef
	$(call reset_entry,$(BUILD)/pme_top/final.v,$(foreach level,$(HARDENED),$(abspath $(BUILD)/$(level)/$(level)_slow.lib)),$(TOP_RESULTS)/6_final.spef,$(BUILD)/pme_top/reset_entry_final.txt)

reset-entry-bad:
	mkdir -p $(BUILD)/reset_entry
	-$(call reset_entry,$(RESET_ENTRY_BAD),,,$(BUILD)/reset_entry/bad.txt)
	grep -q '^FAIL reset entry: the fall of rst_n reaches 2 registers' $(BUILD)/reset_entry/bad.txt
