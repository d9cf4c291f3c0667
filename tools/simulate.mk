# Simulation: the top-level testbench in Verilator, the clock controllers in Poppy

BENCH_DIR ?= $(if $(filter-out fmeq,$(VARIANT)),$(BUILD)/bench,build/bench)
BENCH_CONFIG ?= $(DESIGN_FILE)
BENCH_PERIOD ?= 13.333
BENCH_BUILD_JOBS ?= 4
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))

VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

.PHONY: sim-cases sim-bench sim-bench-build sim-clock-control

# Vectors from the reference model, a derivative's with its lane count
sim-cases:
	$(PYTHON) model/make_cases.py $(if $(filter FMEQ_LANES=%,$(RTL_DEFINES)),--lanes $(patsubst FMEQ_LANES=%,%,$(filter FMEQ_LANES=%,$(RTL_DEFINES))))

# Every run of the bench entry, built and judged as sign-off does it. Verilator's
# own report lines start with a dash and follow the bench's verdict.
sim-bench-build:
	@test -f $(BENCH_CONFIG) || { echo "sim-bench: $(BENCH_CONFIG) not found"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(PYTHON) -c 'import json; d = json.load(open("$(BENCH_CONFIG)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(BENCH_DIR)/bench.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_CONFIG)"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(BENCH_BUILD_JOBS) $(addprefix -D,$(RTL_DEFINES)) \
	  --top-module $$($(PYTHON) -c 'import json; print(json.load(open("$(BENCH_CONFIG)"))["bench"]["top"])') \
	  -Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_MODELS) -f $(BENCH_DIR)/bench.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

sim-bench: sim-bench-build
	@failed=0; total=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/bench $$arguments +verilator+rand+reset+2 +verilator+seed+1 +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s%N) 'BEGIN { printf "%.2f", (b - a) / 1e9 }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log; then \
	    printf 'PASS  %-28s %6.2f s\n' "$$arguments" $$seconds; \
	  else \
	    printf 'FAIL  %-28s %6.2f s  (%s)\n' "$$arguments" $$seconds $$log; \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'bench: %d runs failed, %.1f s of runs\n' $$failed $$total; \
	test $$failed -eq 0

# Both root clock controllers; CLOCK_CONTROL_ARGS passes plusargs such as +resample_edge=rising
# With FMEQ_FAST_DSP_ROOT the clk_dsp controller builds its root from a latch and NAND gates,
# which a second top sets and checks.
CLOCK_CONTROL_FAST_ROOT := $(filter FMEQ_FAST_DSP_ROOT FMEQ_FAST_DSP_ROOT=%,$(RTL_DEFINES))
CLOCK_CONTROL_CELLS := sdlclkp_4 mux2_4 $(if $(CLOCK_CONTROL_FAST_ROOT),dlxtn_2 nand2_2 nand2_4 nand2_8)
CLOCK_CONTROL_FILES := rtl/fmeq_pkg.sv rtl/fmeq_sync.sv rtl/fmeq_clock_gate.sv rtl/fmeq_clock_mux.sv \
  rtl/fmeq_clock_control.sv $(patsubst %,tb/models/sky130_fd_sc_hd__%.v,$(CLOCK_CONTROL_CELLS)) \
  tb/clock_control_tb.sv $(if $(CLOCK_CONTROL_FAST_ROOT),tb/clock_control_fast_root.sv)
CLOCK_CONTROL_ROOT := $(if $(CLOCK_CONTROL_FAST_ROOT),rtl/fmeq_clock_root.sv)
CLOCK_CONTROL_OPTIONS := --top clock_control_tb $(if $(CLOCK_CONTROL_FAST_ROOT),--top clock_control_fast_root) \
  --timescale 1ns/1ps --seed 1 --threads 1 $(addprefix -D,$(RTL_DEFINES))
CLOCK_CONTROL_ARGS ?=

sim-clock-control:
	mkdir -p $(BENCH_DIR)
	$(POPPY) sim $(CLOCK_CONTROL_FILES) $(CLOCK_CONTROL_ROOT) $(CLOCK_CONTROL_OPTIONS) $(CLOCK_CONTROL_ARGS) \
	  > $(BENCH_DIR)/clock_control.log 2>&1; \
	  status=$$?; grep '^FAIL' $(BENCH_DIR)/clock_control.log | head -10; \
	  grep 'CLOCK CONTROL\|clock control:' $(BENCH_DIR)/clock_control.log; \
	  if [ -n "$(CLOCK_CONTROL_FAST_ROOT)" ] && ! grep -q 'clock control: clk_dsp root of latch' $(BENCH_DIR)/clock_control.log; then \
	    echo "sim-clock-control: the fast root did not run"; exit 1; fi; \
	  grep -q 'CLOCK CONTROL PASS' $(BENCH_DIR)/clock_control.log && exit $$status; exit 1

# The bad run inverts the gate of the fast root's latch in a copy, so that it
# is open while clk is high, and must fail. A run without a verdict fails too.
CLOCK_CONTROL_BAD_DIR := $(BENCH_DIR)/clock_control
CLOCK_CONTROL_BAD_ROOT := $(CLOCK_CONTROL_BAD_DIR)/fmeq_clock_root_bad.sv

.PHONY: sim-clock-control-bad
sim-clock-control-bad:
	@test -n "$(CLOCK_CONTROL_FAST_ROOT)" || \
	  { echo "sim-clock-control-bad: only a fast root has a latch to plant"; exit 1; }
	@mkdir -p $(CLOCK_CONTROL_BAD_DIR)
	@sed 's/\.GATE_N (clk)/.GATE_N (~clk)/' rtl/fmeq_clock_root.sv > $(CLOCK_CONTROL_BAD_ROOT)
	@if cmp -s rtl/fmeq_clock_root.sv $(CLOCK_CONTROL_BAD_ROOT); then \
	  echo "sim-clock-control-bad: the fault was not planted"; exit 1; fi
	@$(POPPY) sim $(CLOCK_CONTROL_FILES) $(CLOCK_CONTROL_BAD_ROOT) $(CLOCK_CONTROL_OPTIONS) \
	  $(CLOCK_CONTROL_ARGS) > $(CLOCK_CONTROL_BAD_DIR)/bad.log 2>&1; \
	  status=$$?; \
	  if ! grep -q 'CLOCK CONTROL' $(CLOCK_CONTROL_BAD_DIR)/bad.log; then \
	    tail -5 $(CLOCK_CONTROL_BAD_DIR)/bad.log; \
	    echo "sim-clock-control-bad: the simulation gave no verdict"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -q 'CLOCK CONTROL FAIL' $(CLOCK_CONTROL_BAD_DIR)/bad.log; then \
	    echo "the clock-control check passed the latch open on the high phase"; exit 1; fi
	@grep '^FAIL' $(CLOCK_CONTROL_BAD_DIR)/bad.log | head -10
	@grep 'CLOCK CONTROL' $(CLOCK_CONTROL_BAD_DIR)/bad.log
	@echo "the clock-control check failed the latch open on the high phase, as it must"

# The converter's ratio loop after a step of TARGET_LEAD, on the converter
# alone (tb/converter_lead_tb.sv). The bad run plants the fault that the
# top-level bench misses (the lead gate held open, so that the lead register
# shows TARGET_LEAD after each decision) and must fail.
CONVERTER_LEAD_FILES := rtl/fmeq_pkg.sv rtl/fmeq_clock_gate.sv rtl/fmeq_bank_gate.sv rtl/fmeq_sram.sv \
  rtl/fmeq_converter_loop.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/converter_lead_tb.sv
CONVERTER_LEAD_DIR := $(BENCH_DIR)/converter_lead

.PHONY: sim-converter-lead sim-converter-lead-bad
sim-converter-lead:
	@mkdir -p $(CONVERTER_LEAD_DIR)
	@$(POPPY) sim $(CONVERTER_LEAD_FILES) rtl/fmeq_converter.sv --top converter_lead_tb --timescale 1ns/1ps \
	  --seed 1 --threads 1 > $(CONVERTER_LEAD_DIR)/run.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^TARGET_LEAD' $(CONVERTER_LEAD_DIR)/run.log; \
	  grep 'CONVERTER LEAD' $(CONVERTER_LEAD_DIR)/run.log; \
	  grep -q 'CONVERTER LEAD PASS' $(CONVERTER_LEAD_DIR)/run.log && exit $$status; exit 1

sim-converter-lead-bad:
	@mkdir -p $(CONVERTER_LEAD_DIR)
	@sed 's/(step == STEP_SNAPSHOT || (step == STEP_DECIDE \&\& resume))/(step == STEP_SNAPSHOT || 1'"'"'b1)/' \
	  rtl/fmeq_converter.sv > $(CONVERTER_LEAD_DIR)/fmeq_converter_bad.sv
	@if cmp -s rtl/fmeq_converter.sv $(CONVERTER_LEAD_DIR)/fmeq_converter_bad.sv; then \
	  echo "sim-converter-lead-bad: the fault was not planted"; exit 1; fi
	@if $(POPPY) sim $(CONVERTER_LEAD_FILES) $(CONVERTER_LEAD_DIR)/fmeq_converter_bad.sv --top converter_lead_tb \
	    --timescale 1ns/1ps --seed 1 --threads 1 > $(CONVERTER_LEAD_DIR)/bad.log 2>&1 \
	    || ! grep -q 'CONVERTER LEAD FAIL' $(CONVERTER_LEAD_DIR)/bad.log; then \
	  echo "the converter lead check passed the lead gate held open"; exit 1; fi
	@grep '^FAIL' $(CONVERTER_LEAD_DIR)/bad.log
	@echo "the converter lead check failed the lead gate held open, as it must"
