# ============================================================================
# sim.mk : testbench targets for Verilator and Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------
SIM_DIR        ?= build/sim
SIM_JOBS       ?= 2
SIM_PERIOD_NS  ?= 0.833
SIM_RTL_DIR    ?= rtl
SIM_RTL         = $(SIM_RTL_DIR)/pme_pkg.sv $(filter-out $(SIM_RTL_DIR)/pme_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_TB          = tb/pme_tb.sv $(sort $(wildcard tb/pme_tb_*.sv)) $(sort $(wildcard tb/models/*.sv))

SIM_RUNS       := workload faces cluster backpressure regport reset random force_scale
SIM_ARGS_workload     := +test=workload
SIM_ARGS_faces        := +test=faces
SIM_ARGS_cluster      := +test=cluster
SIM_ARGS_backpressure := +test=backpressure
SIM_ARGS_regport      := +test=regport
SIM_ARGS_reset        := +test=reset
SIM_ARGS_random       := +test=random +seed=3
SIM_ARGS_force_scale  := +test=force_scale

SIM_RESET_SEEDS := 1 2 3

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   --top-module pme_tb -j $(SIM_JOBS)

# A run passes when its last line, less the report of Verilator, is BENCH
# PASS and it exited cleanly.
define sim_judge
  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $(1) | tail -n 1)" = "BENCH PASS" ]; then \
    echo "PASS $(2)"; \
  else \
    echo "FAIL $(2) (see $(1))"; failed=1; \
  fi
endef

.PHONY: bench bench-poppy bench-lanes4 reset-start fourstate

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
$(SIM_DIR)/verilator/Vpme_tb: $(SIM_RTL) $(SIM_TB)
	mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

bench: $(SIM_DIR)/verilator/Vpme_tb
	@failed=0; start=$$(date +%s%N); \
	$(foreach r,$(SIM_RUNS), \
	  log=$(SIM_DIR)/verilator/$(r).log; \
	  $(SIM_DIR)/verilator/Vpme_tb $(SIM_ARGS_$(r)) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(call sim_judge,$$log,$(r)); \
	  grep '^FIGURE' $$log || true; ) \
	echo "all runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$failed

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
$(SIM_DIR)/poppy/files.f: $(SIM_RTL) $(SIM_TB)
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' --timescale 1ns/1ps $(SIM_RTL) $(SIM_TB) > $@

bench-poppy: $(SIM_DIR)/poppy/files.f
	@failed=0; \
	$(foreach r,$(SIM_RUNS), \
	  log=$(SIM_DIR)/poppy/$(r).log; \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top pme_tb $(SIM_ARGS_$(r)) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(call sim_judge,$$log,$(r)); ) \
	exit $$failed

# Random two-state starts of pme_top, then all ones, each with the reset run.
reset-start: $(SIM_DIR)/poppy/files.f
	@failed=0; \
	$(foreach s,$(SIM_RESET_SEEDS) ones, \
	  log=$(SIM_DIR)/poppy/reset_start_$(s).log; \
	  start=$(if $(filter ones,$(s)),1,random:$(s)); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top pme_tb --two-state=$$start --two-state-module pme_top \
	    $(SIM_ARGS_reset) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(call sim_judge,$$log,reset from $(s)); ) \
	exit $$failed

# Four states from power-up: the bench fails on any unknown control output
# once reset has acted.
fourstate: $(SIM_DIR)/poppy/files.f
	@failed=0; \
	log=$(SIM_DIR)/poppy/fourstate.log; \
	poppy sim -f $(SIM_DIR)/poppy/files.f --top pme_tb $(SIM_ARGS_regport) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	$(call sim_judge,$$log,four-state regport); \
	if grep -q 'unknown control output' $$log; then echo "FAIL unknown control output"; failed=1; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Handshake outputs at the entry into reset
# ----------------------------------------------------------------------------
# Release 1.3's RTL, or with GRADE set the layered copy of the grade or the
# derivative. A run passes on a clean exit whose last verdict line is its
# own pass line.
RESET_ENTRY_RUNS    := particle density force potential register
RESET_ENTRY_THREADS ?= 2
RESET_ENTRY_DIR      = $(if $(GRADE),$(GRADE_BUILD)/bench/reset_entry,$(SIM_DIR)/reset_entry)
RESET_ENTRY_RTL      = $(if $(GRADE),$(GRADE_SRC)/rtl,$(SIM_RTL_DIR))
RESET_ENTRY_PERIOD   = $(if $(GRADE),$(GRADE_PERIOD_NS),$(SIM_PERIOD_NS))
RESET_ENTRY_POPPY    = poppy sim --threads 1 --build-threads $(RESET_ENTRY_THREADS) --top pme_reset_entry_tb

.PHONY: reset-entry
reset-entry: $(if $(GRADE),grade-sources)
	@failed=0; mkdir -p $(RESET_ENTRY_DIR); \
	{ printf '%s\n' --timescale 1ns/1ps $(RESET_ENTRY_RTL)/pme_pkg.sv; \
	  ls $(RESET_ENTRY_RTL)/*.sv | grep -v '/pme_pkg\.sv$$'; ls tb/models/*.sv; \
	  echo tests/pme_reset_entry_tb.sv; } > $(RESET_ENTRY_DIR)/files.f; \
	$(foreach r,$(RESET_ENTRY_RUNS), \
	  log=$(RESET_ENTRY_DIR)/$(r).log; \
	  $(RESET_ENTRY_POPPY) -f $(RESET_ENTRY_DIR)/files.f +run=$(r) +period_ns=$(RESET_ENTRY_PERIOD) > $$log 2>&1; \
	  status=$$?; last=$$(grep -E '^RESET ENTRY (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "RESET ENTRY PASS $(r)" ]; then \
	    echo "PASS reset entry $(r)"; \
	  else \
	    grep -m 4 '^RESET ENTRY ERROR' $$log; \
	    echo "FAIL reset entry $(r), exit $$status (see $$log)"; failed=1; \
	  fi; ) \
	exit $$failed

# ----------------------------------------------------------------------------
# Four weighting lanes, the count not kept
# ----------------------------------------------------------------------------
bench-lanes4:
	rm -rf $(SIM_DIR)/lanes4
	mkdir -p $(SIM_DIR)/lanes4
	cp -r $(SIM_RTL_DIR) $(SIM_DIR)/lanes4/rtl
	sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+WEIGHTING_LANES[[:space:]]*=[[:space:]]*)[0-9]+/\14/' \
	  $(SIM_DIR)/lanes4/rtl/pme_pkg.sv
	grep -Eq 'WEIGHTING_LANES[[:space:]]*=[[:space:]]*4;' $(SIM_DIR)/lanes4/rtl/pme_pkg.sv
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) SIM_DIR=$(SIM_DIR)/lanes4 SIM_RTL_DIR=$(SIM_DIR)/lanes4/rtl \
	  SIM_RUNS=workload bench

# ----------------------------------------------------------------------------
# Scan shift of every level
# ----------------------------------------------------------------------------
# The routed DEF is used where it exists, else the placed database. The router
# writes the netlist, because the open tools cannot read its databases.
SCAN_DIR     ?= $(BUILD)/verify/scan
SCAN_LEVELS  ?= pme_slice pme_front pme_top
SCAN_THREADS ?= 2
SCAN_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                $(foreach level,$(HARDENED),$(firstword $(wildcard $(BUILD)/$(level)/$(level).lef \
                  $(BUILD)/pme_top/views/$(level)/$(level).lef)))

scan_source = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/flow/results/asap7/$(1)/base/3_place.odb))
scan_blocks = $(if $(filter pme_top,$(1)),$(foreach level,$(HARDENED),--block $(SCAN_DIR)/$(level)/netlist.v))

# The reset synchronizer resets asynchronously, and no scan flop of the kit
# does, so it stays off the chains. Spare flops stay off them too, at every
# level, until a fix takes one (specification, section 17.4).
SCAN_SPARE_FLOPS        := '*spare_c*_flop_*'
SCAN_UNSCANNED_pme_slice := $(SCAN_SPARE_FLOPS)
SCAN_UNSCANNED_pme_front := $(SCAN_SPARE_FLOPS)
SCAN_UNSCANNED_pme_top   := 'u_reset_sync.*' $(SCAN_SPARE_FLOPS)

.PHONY: scan-shift
scan-shift:
	@failed=0; \
	$(foreach level,$(SCAN_LEVELS), \
	  source="$(call scan_source,$(level))"; netlist=$(SCAN_DIR)/$(level)/netlist.v; rm -f $$netlist; \
	  mkdir -p $(SCAN_DIR)/$(level); \
	  if [ -z "$$source" ]; then \
	    echo "FAIL $(level): no final.def or placed database, so no netlist"; failed=1; \
	  elif ! SOURCE=$$source NETLIST=$$netlist LEF_FILES="$(SCAN_LEFS)" \
	      $(ROUTER) -no_init -exit scripts/write_netlist.tcl > $(SCAN_DIR)/$(level)/netlist.log 2>&1 \
	      || [ ! -s $$netlist ]; then \
	    echo "FAIL $(level): no netlist written from $$source (see $(SCAN_DIR)/$(level)/netlist.log)"; failed=1; \
	  else \
	    echo "$(level): $$source"; \
	    scripts/scan_shift $$netlist $(call scan_blocks,$(level)) $(addprefix --unscanned ,$(SCAN_UNSCANNED_$(level))) \
	      --out $(SCAN_DIR)/$(level) \
	      --threads $(SCAN_THREADS) > $(SCAN_DIR)/$(level)/scan_shift.log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|NOTE)' $(SCAN_DIR)/$(level)/scan_shift.log; \
	  fi; ) \
	exit $$failed
