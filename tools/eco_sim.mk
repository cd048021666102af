# ============================================================================
# eco_sim.mk : testbench runs of the saturating-accumulation ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Cases of the patched copy
# ----------------------------------------------------------------------------
# The patched generator writes every case into the copy, over the frozen
# ones, because the frozen density files of workload, cluster and
# backpressure hold wrapped cells. These files are not committed.
ECO_SRC          ?= build/eco/src
ECO_BENCH_DIR    ?= build/eco_verify/eco_bench
ECO_BENCH_PATH    = $(abspath $(ECO_BENCH_DIR))
ECO_RUNS          = saturate $(SIM_RUNS)

.PHONY: eco-cases eco-bench eco-bench-frozen

eco-cases: eco-sources
	mkdir -p $(ECO_SRC)/tests/cases
	python3 $(ECO_SRC)/model/pme_model.py selftest
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases
	@changed=""; \
	for file in $(ECO_SRC)/tests/cases/*.hex; do \
	  frozen=tests/cases/$$(basename $$file); \
	  if [ -f $$frozen ] && ! cmp -s $$file $$frozen; then changed="$$changed $$(basename $$file)"; fi; \
	done; \
	echo "case files that differ from the frozen ones:$${changed:- none}"

# Bench of sim.mk, run inside the copy on the given RTL
eco_run = $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk \
            SIM_DIR=$(ECO_BENCH_PATH)/$(1) SIM_RTL_DIR=$(2) \
            SIM_RUNS="$(3)" SIM_ARGS_saturate=+test=saturate bench

# ----------------------------------------------------------------------------
# Patched RTL, every run
# ----------------------------------------------------------------------------
eco-bench: eco-cases
	$(call eco_run,patched,rtl,$(ECO_RUNS))

# ----------------------------------------------------------------------------
# Frozen RTL, saturation run
# ----------------------------------------------------------------------------
# Negative check: the frozen bank wraps, so the saturation run must fail
# there on density beats. The target fails when that run passes.
ECO_FROZEN_RTL ?= $(CURDIR)/rtl

eco-bench-frozen: eco-cases
	@log=$(ECO_BENCH_PATH)/frozen/verilator/saturate.log; rm -f $$log; \
	if $(call eco_run,frozen,$(ECO_FROZEN_RTL),saturate); then \
	  echo "FAIL the saturation run passes on the frozen RTL"; exit 1; \
	fi; \
	if ! grep -q 'MISMATCH.*density beat' $$log; then \
	  echo "FAIL the saturation run on the frozen RTL failed without a density mismatch (see $$log)"; exit 1; \
	fi; \
	grep -E 'MISMATCH|^checked|^BENCH' $$log | head -n 12; \
	echo "PASS the saturation run fails on the frozen RTL"
