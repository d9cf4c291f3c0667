# Scan shift and four-state simulations in Poppy

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
CHECKS_DIR ?= $(if $(filter-out fmeq,$(VARIANT)),$(BUILD)/checks,build/checks)
CHECK_SIM_THREADS ?= 4
CHECK_SECONDS ?= 300
CHECK_SEED ?= 1

SCAN_NETLIST ?= $(BUILD)/3_place.v
FOUR_STATE_NETLIST ?= $(BUILD)/synth/fmeq.v

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
SCAN_FAULTS := swap ungate bypass

# Netlists run on the kit's functional models with a unit delay in every flop.
# The clock trees have no delay in them, so without it a chain would race.
NETLIST_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

POPPY_CHECK = timeout $(CHECK_SECONDS) $(POPPY) sim --timescale 1ns/1ps --seed $(CHECK_SEED) \
  --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) $(addprefix -D ,$(RTL_DEFINES))

# File lists
# $(call netlist_files,NETLIST,BENCH)
netlist_files = -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL) \
  rtl/fmeq_pkg.sv $(1) $(2)

RTL_LIST = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["files"]))'

# Verdict of one run
# A run passes on exit 0 with the bench's PASS line. A crash, a compile error
# or the time-out leaves no such line and fails.
# $(call verdict,LOG,TITLE)
verdict = status=$$?; \
  grep -m 12 '^FAIL' $(1); grep '^$(2) ' $(1) || echo "$(2) FAIL: no verdict from the simulator (exit $$status), see $(1)"; \
  test $$status -eq 0 && grep -q '^$(2) PASS' $(1)

# A bad input passes this only when the bench itself reports the fault
# $(call expect_failure,LOG,TITLE,WHAT)
expect_failure = status=$$?; \
  if [ $$status -ne 0 ] && grep -q '^$(2) FAIL' $(1); then \
    grep -m 3 '^FAIL' $(1); echo "$(3): the check failed, as it must"; \
  else \
    tail -5 $(1); echo "$(3): the check did not fail (exit $$status)"; exit 1; \
  fi

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad check-four-state-netlist

check-scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -d $(CELL_MODELS) || { echo "SCAN SHIFT FAIL: no cell models at $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@printf '%s\n' $(call netlist_files,$(SCAN_NETLIST),tb/scan/scan_shift_tb.sv) > $(CHECKS_DIR)/scan_shift/files.f
	@$(POPPY_CHECK) -f $(CHECKS_DIR)/scan_shift/files.f --top scan_shift_tb $(NETLIST_OPTIONS) \
	  > $(CHECKS_DIR)/scan_shift/run.log 2>&1; \
	  $(call verdict,$(CHECKS_DIR)/scan_shift/run.log,SCAN SHIFT)

# One copy of the netlist for each fault, each of which must fail the check
check-scan-shift-bad:
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@for fault in $(SCAN_FAULTS); do \
	  $(PYTHON) tb/scan/break_netlist.py $$fault $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/$$fault.v || exit 1; \
	  printf '%s\n' $(call netlist_files,$(CHECKS_DIR)/scan_bad/$$fault.v,tb/scan/scan_shift_tb.sv) \
	    > $(CHECKS_DIR)/scan_bad/$$fault.f; \
	  $(POPPY_CHECK) -f $(CHECKS_DIR)/scan_bad/$$fault.f --top scan_shift_tb $(NETLIST_OPTIONS) \
	    > $(CHECKS_DIR)/scan_bad/$$fault.log 2>&1; \
	  $(call expect_failure,$(CHECKS_DIR)/scan_bad/$$fault.log,SCAN SHIFT,$$fault); \
	done

check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	@{ $(RTL_LIST) && ls tb/models/*.v && echo tb/scan/four_state_tb.sv; } > $(CHECKS_DIR)/four_state/files.f
	@$(POPPY_CHECK) -f $(CHECKS_DIR)/four_state/files.f --top four_state_tb \
	  > $(CHECKS_DIR)/four_state/run.log 2>&1; \
	  $(call verdict,$(CHECKS_DIR)/four_state/run.log,FOUR STATE)

# A copy of the RTL whose converter output counter has lost its reset
FOUR_STATE_BAD := $(CHECKS_DIR)/four_state_bad

check-four-state-bad:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)/rtl
	@cp rtl/*.sv $(FOUR_STATE_BAD)/rtl/
	@sed -i "/^ *cycle_count <= '0;$$/d" $(FOUR_STATE_BAD)/rtl/fmeq_converter.sv
	@! cmp -s rtl/fmeq_converter.sv $(FOUR_STATE_BAD)/rtl/fmeq_converter.sv \
	  || { echo "four-state bad input: the converter reset line was not found"; exit 1; }
	@{ $(RTL_LIST) | sed 's#^rtl/#$(FOUR_STATE_BAD)/rtl/#' && ls tb/models/*.v && echo tb/scan/four_state_tb.sv; } \
	  > $(FOUR_STATE_BAD)/files.f
	@$(POPPY_CHECK) -f $(FOUR_STATE_BAD)/files.f --top four_state_tb > $(FOUR_STATE_BAD)/run.log 2>&1; \
	  $(call expect_failure,$(FOUR_STATE_BAD)/run.log,FOUR STATE,converter counter without reset)

check-four-state-netlist:
	@test -f $(FOUR_STATE_NETLIST) || { echo "FOUR STATE FAIL: no netlist at $(FOUR_STATE_NETLIST)"; exit 1; }
	@test -d $(CELL_MODELS) || { echo "FOUR STATE FAIL: no cell models at $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/four_state_netlist
	@printf '%s\n' $(call netlist_files,$(FOUR_STATE_NETLIST),tb/scan/four_state_tb.sv) \
	  > $(CHECKS_DIR)/four_state_netlist/files.f
	@$(POPPY_CHECK) -f $(CHECKS_DIR)/four_state_netlist/files.f --top four_state_tb $(NETLIST_OPTIONS) \
	  > $(CHECKS_DIR)/four_state_netlist/run.log 2>&1; \
	  $(call verdict,$(CHECKS_DIR)/four_state_netlist/run.log,FOUR STATE)

# The bench's revision case on the final netlist, in Poppy.
# The bench reports a failed check with a BENCH FAIL line and exit 0.
REVISION_NETLIST ?= $(BUILD)/final/fmeq.v
REVISION_ARGS := +test=$(CASE_PREFIX)revision +period_ns=13.333

.PHONY: check-revision-netlist

check-revision-netlist:
	@test -f $(REVISION_NETLIST) || { echo "BENCH FAIL: no netlist at $(REVISION_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/revision
	@printf '%s\n' $(call netlist_files,$(REVISION_NETLIST),tb/fmeq_tb.sv) > $(CHECKS_DIR)/revision/files.f
	@$(POPPY_CHECK) -f $(CHECKS_DIR)/revision/files.f --top fmeq_tb $(NETLIST_OPTIONS) $(REVISION_ARGS) \
	  > $(CHECKS_DIR)/revision/run.log 2>&1; \
	  $(call verdict,$(CHECKS_DIR)/revision/run.log,BENCH)
