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

SIM_RUNS       := workload faces cluster backpressure regport reset random
SIM_ARGS_workload     := +test=workload
SIM_ARGS_faces        := +test=faces
SIM_ARGS_cluster      := +test=cluster
SIM_ARGS_backpressure := +test=backpressure
SIM_ARGS_regport      := +test=regport
SIM_ARGS_reset        := +test=reset
SIM_ARGS_random       := +test=random +seed=3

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
