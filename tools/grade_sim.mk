# ============================================================================
# grade_sim.mk : testbench runs of the 1.3 GHz grade
# ============================================================================

GRADE_BENCH_DIR   ?= $(GRADE_BUILD)/bench
GRADE_BENCH_PATH   = $(abspath $(GRADE_BENCH_DIR))
GRADE_PERIOD_NS   := 0.769
GRADE_RUNS        := workload faces cluster backpressure regport reset random force_scale saturate counters
GRADE_RELEASE_RTL ?= $(CURDIR)/rtl

.PHONY: grade-bench grade-counters grade-counters-release grade-saturate-release grade-fourstate grade-reset-start

# ----------------------------------------------------------------------------
# Runs inside the copy
# ----------------------------------------------------------------------------
# $(1) run folder, $(2) RTL folder, $(3) runs, $(4) target of sim.mk
grade_run = $(MAKE) --no-print-directory -C $(GRADE_SRC) -f $(CURDIR)/tools/sim.mk \
              SIM_DIR=$(GRADE_BENCH_PATH)/$(1) SIM_RTL_DIR=$(2) SIM_RUNS="$(3)" SIM_PERIOD_NS=$(GRADE_PERIOD_NS) \
              SIM_ARGS_saturate=+test=saturate SIM_ARGS_counters=+test=counters $(4)

# ----------------------------------------------------------------------------
# Grade RTL
# ----------------------------------------------------------------------------
grade-bench: grade-sources
	$(call grade_run,grade,rtl,$(GRADE_RUNS),bench)

grade-counters: grade-sources
	$(call grade_run,grade,rtl,counters,bench)

# ----------------------------------------------------------------------------
# Grade RTL in four states and from random starts
# ----------------------------------------------------------------------------
# The counters patch of the bench loads the event counters by force, which
# the simulator reports with a warning after the bench's last line, so the
# last BENCH line and the exit status decide here.
GRADE_POPPY_DIR  = $(GRADE_BENCH_DIR)/grade/poppy
GRADE_POPPY_ARGS = +cases=$(abspath $(GRADE_SRC)/tests/cases) +period_ns=$(GRADE_PERIOD_NS)

$(GRADE_POPPY_DIR)/files.f: $(GRADE_SRC)/patched.txt
	mkdir -p $(@D)
	{ printf '%s\n' --timescale 1ns/1ps $(GRADE_SRC)/rtl/pme_pkg.sv; \
	  ls $(GRADE_SRC)/rtl/*.sv | grep -v '/pme_pkg\.sv$$'; \
	  printf '%s\n' $(GRADE_SRC)/tb/pme_tb.sv; ls $(GRADE_SRC)/tb/models/*.sv; } > $@

define grade_judge
  if $(call gate_result,$(1)); then echo "PASS $(2)"; else echo "FAIL $(2) (see $(1))"; failed=1; fi
endef

grade-fourstate: grade-sources $(GRADE_POPPY_DIR)/files.f
	@failed=0; log=$(GRADE_POPPY_DIR)/fourstate.log; \
	poppy sim -f $(GRADE_POPPY_DIR)/files.f --top pme_tb +test=regport $(GRADE_POPPY_ARGS) > $$log 2>&1; status=$$?; \
	$(call grade_judge,$$log,four-state regport); \
	if grep -q 'unknown control output' $$log; then echo "FAIL unknown control output"; failed=1; fi; \
	exit $$failed

grade-reset-start: grade-sources $(GRADE_POPPY_DIR)/files.f
	@failed=0; \
	$(foreach s,$(SIM_RESET_SEEDS) ones, \
	  log=$(GRADE_POPPY_DIR)/reset_start_$(s).log; \
	  start=$(if $(filter ones,$(s)),1,random:$(s)); \
	  poppy sim -f $(GRADE_POPPY_DIR)/files.f --top pme_tb --two-state=$$start --two-state-module pme_top \
	    +test=reset $(GRADE_POPPY_ARGS) > $$log 2>&1; status=$$?; \
	  $(call grade_judge,$$log,reset from $(s)); ) \
	exit $$failed

# ----------------------------------------------------------------------------
# Release RTL, negative runs
# ----------------------------------------------------------------------------
# Release 1.3 wraps both the bank sums and the event counters, so each run
# must fail there on its own mismatch. A pass, or a failure of another kind,
# fails the target.
grade-counters-release: grade-sources
	@log=$(GRADE_BENCH_PATH)/release/verilator/counters.log; rm -f $$log; \
	if $(call grade_run,release,$(GRADE_RELEASE_RTL),counters,bench); then \
	  echo "FAIL the counters run passes on the release RTL"; exit 1; \
	fi; \
	$(call counter_failure,$$log,the counters run on the release RTL); \
	echo "PASS the counters run fails on the release RTL"

grade-saturate-release: grade-sources
	@log=$(GRADE_BENCH_PATH)/release/verilator/saturate.log; rm -f $$log; \
	if $(call grade_run,release,$(GRADE_RELEASE_RTL),saturate,bench); then \
	  echo "FAIL the saturation run passes on the release RTL"; exit 1; \
	fi; \
	if ! grep -q 'MISMATCH.*density beat' $$log; then \
	  echo "FAIL the saturation run on the release RTL failed without a density mismatch (see $$log)"; exit 1; \
	fi; \
	grep -E 'MISMATCH|^checked|^BENCH' $$log | head -n 12; \
	echo "PASS the saturation run fails on the release RTL"
