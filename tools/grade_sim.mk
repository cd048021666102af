# ============================================================================
# grade_sim.mk : testbench runs of the 1.3 GHz grade
# ============================================================================

GRADE_BENCH_DIR   ?= $(GRADE_BUILD)/bench
GRADE_BENCH_PATH   = $(abspath $(GRADE_BENCH_DIR))
GRADE_PERIOD_NS   := $(if $(filter fullrate,$(GRADE)),0.833,0.769)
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

# ----------------------------------------------------------------------------
# Quiet window
# ----------------------------------------------------------------------------
# The checker in tests/pme_quiet_window.sv is bound to the top and reads its
# internal signals, which sign-off's benches may not do, so it runs here in
# Poppy. Every run of the grade bench copy and of the extra bench repeats
# with it. On the grade RTL each run must pass. On a copy whose window is
# GRADE_QUIET_SHORT cycles the checker must fire in some run, and a target
# that sees no firing fails.
GRADE_QUIET_DIR    = $(GRADE_BENCH_PATH)/quiet
GRADE_QUIET_SHORT ?= 1
GRADE_QUIET_RUNS  := workload faces cluster backpressure regport reset random force_scale saturate
GRADE_EXTRA_RUNS  := idle_deposit idle_gather
GRADE_QUIET_FILES  = tests/pme_grade_model.sv tests/pme_grade_tb.sv tests/pme_quiet_window.sv
GRADE_QUIET_POPPY  = poppy sim --threads 1 --build-threads 4 +period_ns=$(GRADE_PERIOD_NS)

.PHONY: grade-quiet-window grade-quiet-window-short

# $(1) folder of the files list, $(2) RTL folder
define grade_quiet_files
  mkdir -p $(1); \
  { printf '%s\n' --timescale 1ns/1ps $(2)/pme_pkg.sv; \
    ls $(2)/*.sv | grep -v '/pme_pkg\.sv$$'; ls $(GRADE_SRC)/tb/models/*.sv; \
    printf '%s\n' $(GRADE_SRC)/tb_without_loads/pme_tb.sv $(abspath $(GRADE_QUIET_FILES)); } > $(1)/files.f
endef

define grade_quiet_fired
  if grep -q 'u_quiet_window_check\.' $(1); then echo "FIRED $(2)"; else echo "SILENT $(2)"; fi
endef

# $(1) folder with files.f and the logs, $(2) judge of each run
define grade_quiet_runs
  $(foreach r,$(GRADE_QUIET_RUNS), \
    log=$(1)/$(r).log; \
    $(GRADE_QUIET_POPPY) -f $(1)/files.f --top pme_tb $(SIM_ARGS_$(r)) +cases=$(abspath $(GRADE_SRC)/tests/cases) \
      > $$log 2>&1; status=$$?; \
    $(call $(2),$$log,$(r)); ) \
  $(foreach r,$(GRADE_EXTRA_RUNS), \
    log=$(1)/$(r).log; \
    $(GRADE_QUIET_POPPY) -f $(1)/files.f --top pme_grade_tb +test=$(r) > $$log 2>&1; status=$$?; \
    $(call $(2),$$log,$(r)); )
endef

grade-quiet-window: grade-sources
	@failed=0; \
	$(call grade_quiet_files,$(GRADE_QUIET_DIR)/grade,$(abspath $(GRADE_SRC)/rtl)); \
	$(call grade_quiet_runs,$(GRADE_QUIET_DIR)/grade,sim_judge) \
	exit $$failed

grade-quiet-window-short: grade-sources
	@rm -rf $(GRADE_QUIET_DIR)/short; mkdir -p $(GRADE_QUIET_DIR)/short; \
	cp -r $(GRADE_SRC)/rtl $(GRADE_QUIET_DIR)/short/rtl; \
	sed -i -E 's/(localparam int QUIET_CYCLES = )[0-9]+;/\1$(GRADE_QUIET_SHORT);/' \
	  $(GRADE_QUIET_DIR)/short/rtl/pme_top_control.sv; \
	if ! grep -q 'localparam int QUIET_CYCLES = $(GRADE_QUIET_SHORT);' $(GRADE_QUIET_DIR)/short/rtl/pme_top_control.sv; then \
	  echo "FAIL the window of the copy was not set to $(GRADE_QUIET_SHORT)"; exit 1; \
	fi; \
	$(call grade_quiet_files,$(GRADE_QUIET_DIR)/short,$(GRADE_QUIET_DIR)/short/rtl); \
	$(call grade_quiet_runs,$(GRADE_QUIET_DIR)/short,grade_quiet_fired) \
	fired=$$(grep -l 'u_quiet_window_check\.' $(GRADE_QUIET_DIR)/short/*.log | wc -l); \
	if [ $$fired -eq 0 ]; then \
	  echo "FAIL no run fired the quiet window checker with the window at $(GRADE_QUIET_SHORT)"; exit 1; \
	fi; \
	grep -h -B1 'u_quiet_window_check\.' $(GRADE_QUIET_DIR)/short/*.log | head -n 4; \
	echo "PASS the quiet window checker fired in $$fired runs with the window at $(GRADE_QUIET_SHORT)"

# ----------------------------------------------------------------------------
# Mutant survivors of the full-rate top
# ----------------------------------------------------------------------------
# Each survivor of sign-off's draw is written into a copy of the derivative's
# RTL and proved against the unchanged RTL at the top's ports after reset
# (tools/mutant_proof.sh). The control mutant is one that the bench kills,
# and its target passes only when the port proof finds the difference.
MUTANT_PROOF_DIR     ?= build/fullrate/mutant_proof
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_WALL_S  ?= 900
MUTANT_PROOFS        := front_busy lane_gate_reset bank_read_select

.PHONY: fullrate-mutant-proofs fullrate-mutant-proof-control

fullrate-mutant-proofs:
	@failed=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) tools/mutant_proof.sh $$mutant $(MUTANT_PROOF_DIR) \
	    $(MUTANT_PROOF_THREADS) $(MUTANT_PROOF_WALL_S) || failed=1; \
	done; \
	exit $$failed

fullrate-mutant-proof-control:
	@log=$(MUTANT_PROOF_DIR)/slice_start.log; mkdir -p $(MUTANT_PROOF_DIR); \
	PLATFORM_DIR=$(PLATFORM_DIR) tools/mutant_proof.sh slice_start $(MUTANT_PROOF_DIR) \
	  $(MUTANT_PROOF_THREADS) $(MUTANT_PROOF_WALL_S) > $$log 2>&1; \
	cat $$log; \
	if grep -q '^eqcheck slice_start ports: exit 1 ' $$log; then \
	  echo "PASS the port proof finds the control mutant"; \
	else \
	  echo "FAIL the port proof did not find the control mutant (see $$log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Tests of the full-rate top's mutant survivors
# ----------------------------------------------------------------------------
# Each pair is a run of the extra bench and a mutant of sign-off's draws. The
# run must pass on the derivative's RTL and fail with a mismatch on a copy
# that tests/mutant_copy.py writes with the mutant in it.
SURVIVOR_DIR    = $(GRADE_BENCH_PATH)/survivors
SURVIVOR_PAIRS := drain_timing:front_busy
SURVIVOR_POPPY  = poppy sim --threads 1 --build-threads 4 +period_ns=$(GRADE_PERIOD_NS)

.PHONY: fullrate-survivor-tests

# $(1) folder of the files list, $(2) RTL folder
define survivor_files
  mkdir -p $(1); \
  { printf '%s\n' --timescale 1ns/1ps $(2)/pme_pkg.sv; \
    ls $(2)/*.sv | grep -v '/pme_pkg\.sv$$'; ls $(GRADE_SRC)/tb/models/*.sv; \
    printf '%s\n' $(abspath tests/pme_grade_model.sv tests/pme_grade_tb.sv); } > $(1)/files.f
endef

fullrate-survivor-tests: grade-sources
	@failed=0; \
	for pair in $(SURVIVOR_PAIRS); do \
	  run=$${pair%%:*}; mutant=$${pair#*:}; \
	  folder=$(SURVIVOR_DIR)/$$mutant; rm -rf $$folder; \
	  $(call survivor_files,$$folder/design,$(abspath $(GRADE_SRC)/rtl)); \
	  log=$$folder/design/$$run.log; \
	  $(SURVIVOR_POPPY) -f $$folder/design/files.f --top pme_grade_tb +test=$$run > $$log 2>&1; status=$$?; \
	  $(call sim_judge,$$log,$$run on the RTL); \
	  if ! python3 tests/mutant_copy.py $$mutant $(GRADE_SRC)/rtl $$folder/mutant/rtl; then \
	    echo "FAIL no copy with $$mutant"; failed=1; continue; \
	  fi; \
	  $(call survivor_files,$$folder/mutant,$$folder/mutant/rtl); \
	  log=$$folder/mutant/$$run.log; \
	  $(SURVIVOR_POPPY) -f $$folder/mutant/files.f --top pme_grade_tb +test=$$run > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^MISMATCH' $$log && \
	     [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH FAIL" ]; then \
	    grep -m 2 '^MISMATCH' $$log; \
	    echo "PASS $$run fails on the copy with $$mutant"; \
	  else \
	    echo "FAIL $$run does not fail with a mismatch on the copy with $$mutant (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Every run of both benches on the RTL and on the copy with each mutant, from
# an unknown start, with every output of the top printed when it changes. A
# mutant passes when no run shows a difference, and the control mutant when
# some run does. This is a search for a sequence and not a proof.
TRACE_RUNS    := workload faces cluster backpressure regport reset random force_scale saturate
TRACE_EXTRA   := idle_deposit idle_gather drain_timing
TRACED        := bank_read_select lane_gate_reset lane_gate_reset_inverted bank_gather_reset \
                 outside_centre_x outside_centre_y outside_centre_z
TRACE_CONTROL := front_busy
TRACE_DIR      = $(GRADE_BENCH_PATH)/traces
TRACE_JOBS    ?= 4
TRACE_POPPY    = poppy sim --threads 1 --build-threads 1 +period_ns=$(GRADE_PERIOD_NS)

.PHONY: fullrate-survivor-traces

# $(1) folder of the files list and logs, $(2) RTL folder
define trace_runs
  $(call survivor_files,$(1),$(2)); \
  printf '%s\n' $(abspath $(GRADE_SRC)/tb_without_loads/pme_tb.sv tests/pme_port_trace.sv) >> $(1)/files.f; \
  { $(foreach run,$(TRACE_RUNS),echo "pme_tb +test=$(run) $(filter-out +test=%,$(SIM_ARGS_$(run)))";) \
    $(foreach run,$(TRACE_EXTRA),echo "pme_grade_tb +test=$(run)";) } | \
  trace_folder=$(1) xargs -P $(TRACE_JOBS) -d '\n' -n 1 sh -c 'set -- $$0; top=$$1; shift; \
    $(TRACE_POPPY) -f $$trace_folder/files.f --top $$top "$$@" +cases=$(abspath $(GRADE_SRC)/tests/cases) \
    > $$trace_folder/$${1#+test=}.log 2>&1; true'
endef

fullrate-survivor-traces: grade-sources
	@failed=0; \
	$(call trace_runs,$(TRACE_DIR)/design,$(abspath $(GRADE_SRC)/rtl)); \
	for run in $(TRACE_RUNS) $(TRACE_EXTRA); do \
	  log=$(TRACE_DIR)/design/$$run.log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL $$run on the RTL (see $$log)"; failed=1; \
	  fi; \
	  grep '^PORTS' $$log > $(TRACE_DIR)/design/$$run.ports || true; \
	done; \
	for mutant in $(TRACED) $(TRACE_CONTROL); do \
	  python3 tests/mutant_copy.py $$mutant $(GRADE_SRC)/rtl $(TRACE_DIR)/$$mutant/rtl > /dev/null || { failed=1; continue; }; \
	  $(call trace_runs,$(TRACE_DIR)/$$mutant,$(TRACE_DIR)/$$mutant/rtl); \
	  differ=""; missing=""; \
	  for run in $(TRACE_RUNS) $(TRACE_EXTRA); do \
	    grep '^PORTS' $(TRACE_DIR)/$$mutant/$$run.log > $(TRACE_DIR)/$$mutant/$$run.ports || true; \
	    if [ ! -s $(TRACE_DIR)/design/$$run.ports ] || [ ! -s $(TRACE_DIR)/$$mutant/$$run.ports ]; then \
	      missing="$$missing $$run"; continue; \
	    fi; \
	    cmp -s $(TRACE_DIR)/design/$$run.ports $(TRACE_DIR)/$$mutant/$$run.ports || differ="$$differ $$run"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL $$mutant: no trace in$$missing"; failed=1; \
	  elif [ "$$mutant" = "$(TRACE_CONTROL)" ]; then \
	    if [ -n "$$differ" ]; then echo "PASS control $$mutant differs in$$differ"; \
	    else echo "FAIL control $$mutant shows no difference"; failed=1; fi; \
	  elif [ -n "$$differ" ]; then echo "FAIL $$mutant differs in$$differ"; failed=1; \
	  else echo "PASS $$mutant shows no difference in any run"; fi; \
	done; \
	exit $$failed
