# ============================================================================
# metal_sim.mk : testbench runs of the counter ECO, RTL and netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Cases of the patched copy
# ----------------------------------------------------------------------------
# As for the saturation ECO, the patched generator writes every case into
# the copy. These files are not committed.
METAL_BENCH_DIR  ?= build/metal/bench
METAL_BENCH_PATH  = $(abspath $(METAL_BENCH_DIR))
METAL_CASES       = $(abspath $(METAL_SRC)/tests/cases)
METAL_RUNS        = counters saturate $(SIM_RUNS)

.PHONY: metal-cases metal-bench metal-bench-frozen metal-bench-gate metal-bench-release metal-bench-synth

metal-cases: metal-sources
	mkdir -p $(METAL_SRC)/tests/cases
	python3 $(METAL_SRC)/model/pme_model.py selftest
	python3 $(METAL_SRC)/model/gen_cases.py --out $(METAL_SRC)/tests/cases

metal_run = $(MAKE) --no-print-directory -C $(METAL_SRC) -f $(CURDIR)/tools/sim.mk \
              SIM_DIR=$(METAL_BENCH_PATH)/$(1) SIM_RTL_DIR=$(2) SIM_RUNS="$(3)" \
              SIM_ARGS_saturate=+test=saturate SIM_ARGS_counters=+test=counters bench

# A negative run passes only when the counters were loaded as asked and a
# counter read over the register port then differs from the model.
define counter_failure
  if ! grep -qE 'MISMATCH.*counter (PARTICLES|CLIPPED|OUTSIDE), step' $(1); then \
    echo "FAIL $(2) failed without a counter mismatch (see $(1))"; exit 1; \
  fi; \
  if grep -qE 'MISMATCH.*(loaded|event registers)' $(1); then \
    echo "FAIL $(2): a counter or event load did not take (see $(1))"; exit 1; \
  fi; \
  grep -E 'MISMATCH|^checked|^counter reads|^zero bits|^BENCH' $(1) | head -n 12
endef

# ----------------------------------------------------------------------------
# Patched RTL, every run
# ----------------------------------------------------------------------------
metal-bench: metal-cases
	$(call metal_run,patched,rtl,$(METAL_RUNS))

# ----------------------------------------------------------------------------
# Frozen RTL, counters run
# ----------------------------------------------------------------------------
# Negative check: the frozen counters wrap, so the run must fail there.
METAL_FROZEN_RTL ?= $(CURDIR)/rtl

metal-bench-frozen: metal-cases
	@log=$(METAL_BENCH_PATH)/frozen/verilator/counters.log; rm -f $$log; \
	if $(call metal_run,frozen,$(METAL_FROZEN_RTL),counters); then \
	  echo "FAIL the counters run passes on the frozen RTL"; exit 1; \
	fi; \
	$(call counter_failure,$$log,the counters run on the frozen RTL); \
	echo "PASS the counters run fails on the frozen RTL"

# ----------------------------------------------------------------------------
# Netlists of the whole block, counters run
# ----------------------------------------------------------------------------
# The top's netlist runs with the ECO slice and the front end, the SRAM
# models and the kit's cell models, the empty ones of the tap, fill and
# decap cells included. The kit gives RVT models only, so the LVT and SLVT
# ones are renamed copies, less the shared primitives.
METAL_GATE_DIR      ?= build/metal/gate
METAL_TOP_NETLIST   ?= build/metal/final.v
RELEASE_TOP_NETLIST ?= build/pme_top/final.v
METAL_SLICE_NETLIST ?= build/eco/final.v
METAL_FRONT_NETLIST ?= $(firstword $(wildcard build/pme_front/final.v) build/pme_front/pme_front.v)
METAL_GATE_THREADS  ?= 4
CELL_MODEL_DIR      ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES     = $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))

$(METAL_GATE_DIR)/cells/cells_R.v: $(CELL_MODEL_FILES)
	mkdir -p $(@D)
	test -n "$(CELL_MODEL_FILES)"
	cat $(CELL_MODEL_FILES) > $@

$(METAL_GATE_DIR)/cells/cells_L.v $(METAL_GATE_DIR)/cells/cells_SL.v: $(METAL_GATE_DIR)/cells/cells_%.v: $(METAL_GATE_DIR)/cells/cells_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

METAL_CELLS = $(foreach vt,R L SL,$(METAL_GATE_DIR)/cells/cells_$(vt).v)

# The simulator may report warnings after the bench's last line, so the
# last BENCH line and the exit status decide.
gate_result = [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1)" = "BENCH PASS" ]

# $(1) run name, $(2) top netlist
define metal_gate
  work=$(METAL_GATE_DIR)/$(1); log=$$work/counters.log; mkdir -p $$work; rm -f $$log; \
  for netlist in $(2) $(METAL_SLICE_NETLIST) $(METAL_FRONT_NETLIST); do \
    test -s $$netlist || { echo "FAIL $(1): no netlist $$netlist"; exit 1; }; \
  done; \
  python3 eco/counters/counter_loads.py $(2) --out $$work/counter_loads.svh || exit 1; \
  printf '%s\n' --timescale 1ns/1ps -nospecify +define+COUNTER_LOADS +incdir+$$work \
    $(METAL_SRC)/tb/pme_tb.sv $(METAL_SRC)/tb/models/fakeram_256x64.sv $(METAL_SRC)/tb/models/fakeram_256x128.sv \
    $(METAL_CELLS) $(2) $(METAL_SLICE_NETLIST) $(METAL_FRONT_NETLIST) > $$work/files.f; \
  echo "$(1): $(2) $(METAL_SLICE_NETLIST) $(METAL_FRONT_NETLIST)"; \
  start=$$(date +%s); \
  poppy sim -f $$work/files.f --top pme_tb --threads $(METAL_GATE_THREADS) +test=counters \
    +cases=$(METAL_CASES) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
  echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

# $(1) run name, $(2) top netlist
define metal_gate_pass
  @failed=0; \
  $(call metal_gate,$(1),$(2)); \
  if $(call gate_result,$$log); then \
    echo "PASS counters on $(2)"; \
  else \
    echo "FAIL counters on $(2) (see $$log)"; failed=1; \
  fi; \
  grep -E 'MISMATCH|^checked|^counter reads|^zero bits' $$log | head -n 12; \
  exit $$failed
endef

metal-bench-gate: metal-cases $(METAL_CELLS)
	$(call metal_gate_pass,metal,$(METAL_TOP_NETLIST))

# Negative check: the release top wraps, so the run must fail there
metal-bench-release: metal-cases $(METAL_CELLS)
	@$(call metal_gate,release,$(RELEASE_TOP_NETLIST)); \
	if $(call gate_result,$$log); then \
	  echo "FAIL the counters run passes on $(RELEASE_TOP_NETLIST)"; exit 1; \
	fi; \
	$(call counter_failure,$$log,the counters run on $(RELEASE_TOP_NETLIST)); \
	echo "PASS the counters run fails on $(RELEASE_TOP_NETLIST)"

# ----------------------------------------------------------------------------
# Synthesized patched top, counters run
# ----------------------------------------------------------------------------
# Stands in for the metal ECO's netlist until that exists. Its registers
# have no scan twins yet, which the loads do not need.
METAL_SYNTH_DIR := $(METAL_DIR)/synth_top

$(METAL_SYNTH_DIR)/synth.v: $(METAL_SRC)/patched.txt
	mkdir -p $(@D)
	SYNTH_BLACKBOXES="$(BLACKBOXES_pme_top)" $(SYNTHESIS) tools/synth.tcl pme_top $(call sdc_of,pme_top) $(@D) \
	  $(SYNTH_THREADS) $(addprefix $(METAL_SRC)/,$(SOURCES_pme_top)) > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log

metal-bench-synth: metal-cases $(METAL_CELLS) $(METAL_SYNTH_DIR)/synth.v
	$(call metal_gate_pass,synth,$(METAL_SYNTH_DIR)/synth.v)
