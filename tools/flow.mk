# Synthesis, place and route and equivalence with the team tools

THREADS ?= 8
CHECK_THREADS ?= 4
BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8

SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib

RTL_FILES ?= rtl/fmeq_pkg.sv $(filter-out rtl/fmeq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Cells kept out of synthesis. Scan flops come only from scan insertion, and
# so do latches. Enable flops are left out because their scan twins are slow,
# the plain clock gates lack the test enable, and the _0 cells are too weak
# for the slow corner.
SYNTH_DONT_USE ?= sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dl* \
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__*_0

CLOCK_GATE_MIN_BITS ?= 8

export THREADS PDK_ROOT SLOW_LIB FAST_LIB TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB SYNTH_DONT_USE \
  RTL_FILES CLOCK_GATE_MIN_BITS

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fmeq.v

# Run-time SRAM view
$(SRAM_LIB): $(SRAM_KIT_LIB) scripts/sram_liberty.py
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py $< $@

# Synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl constraints/fmeq_func.sdc constraints/fmeq_common.sdc $(SRAM_LIB)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/fmeq_func.sdc CONSTRAINTS_DIR=constraints \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log || true

# Layout stages
# Each stage reads the database of the one before and saves its own.
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DONT_USE ?= sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
export FLOW_HOME LAYOUT_DONT_USE
LAYPNR = laypnr -exit -no_splash -threads $(THREADS)
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl $(wildcard constraints/*.sdc)

FLOORPLAN_DB := $(BUILD)/2_1_floorplan.odb

.PHONY: floorplan
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(BUILD)/logs
	NETLIST=$< OUTPUT_DB=$@ $(LAYPNR) -log $(BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

SCAN_DB := $(BUILD)/2_2_scan.odb

.PHONY: scan
scan: $(SCAN_DB)

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_insert.tcl
	INPUT_DB=$< OUTPUT_DB=$@ $(LAYPNR) -log $(BUILD)/logs/2_2_scan.log flow/scan_insert.tcl

GRID_DB := $(BUILD)/2_3_grid.odb
GRID_DEF := $(BUILD)/2_3_grid.def

.PHONY: grid
grid: $(GRID_DB)

$(GRID_DB): $(SCAN_DB) flow/power.tcl
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(GRID_DEF) OUTPUT_FEEDS=$(BUILD)/supply_feeds.txt \
	  $(LAYPNR) -log $(BUILD)/logs/2_3_grid.log flow/power.tcl

PLACE_DB := $(BUILD)/3_place.odb
PLACE_DEF := $(BUILD)/3_place.def
PLACE_NETLIST := $(BUILD)/3_place.v
EQ_DIR := $(BUILD)/equivalence

.PHONY: place
place: $(PLACE_DB)

$(PLACE_DB): $(GRID_DB) flow/place.tcl flow/scan_stitch.tcl
	@mkdir -p $(EQ_DIR)/netlist
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(PLACE_DEF) OUTPUT_NETLIST=$(PLACE_NETLIST) \
	  OUTPUT_EQUIVALENCE_NETLIST=$(EQ_DIR)/netlist/fmeq.v \
	  $(LAYPNR) -log $(BUILD)/logs/3_place.log flow/place.tcl

# Timing reports of the placed design, one laypnr session for each mode. The
# reports and checks run side by side, so they take fewer threads.
MODES := func shift capture
REPORTS := $(BUILD)/reports
PLACE_REPORTS := $(foreach mode,$(MODES),$(REPORTS)/place_$(mode).txt)

.PHONY: place-reports
place-reports: $(PLACE_REPORTS)
	@grep -h "^summary" $(PLACE_REPORTS)

$(REPORTS)/place_%.txt: $(PLACE_DB) flow/report.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(REPORTS)
	INPUT_DB=$< MODE=$* REPORTS=$(REPORTS) SUPPLY_FEEDS=$(BUILD)/supply_feeds.txt \
	  laypnr -exit -no_splash -threads $(CHECK_THREADS) flow/report.tcl > $@ 2>&1

# Placement gate
# STA-0349, 0351, 0361, 0363 and 0366 name objects that a constraint did not
# find, and STA-0471 an exception left empty. report.tcl lists the endpoints
# that no constraint times, and check_power_grid prints PSM-0040 for a supply
# whose shapes all connect.
PLACE_GATE = grep -HE "STA-0(349|351|361|363|366|471)|not found|^unconstrained endpoint:|^Error"

.PHONY: check-place
check-place: $(PLACE_REPORTS)
	@status=0; \
	for report in $(PLACE_REPORTS); do \
	  $(PLACE_GATE) $$report && status=1; \
	done; \
	for net in VDD VSS; do \
	  grep -q "PSM-0040.* net $$net are connected" $(REPORTS)/place_func.txt || { echo "$$net: unconnected supply shapes"; status=1; }; \
	done; \
	exit $$status

# The gate must see a constraint file that misses an object and leaves
# endpoints untimed fail
.PHONY: check-place-bad
check-place-bad: $(PLACE_DB) flow/report.tcl
	@mkdir -p $(REPORTS)
	INPUT_DB=$< MODE=func SDC_FILE=tests/cases/place_bad_constraints/fmeq_func.sdc \
	  REPORTS=$(REPORTS) SUPPLY_FEEDS=$(BUILD)/supply_feeds.txt \
	  laypnr -exit -no_splash -threads $(CHECK_THREADS) flow/report.tcl > $(REPORTS)/bad_constraints.txt 2>&1 || true
	@$(PLACE_GATE) $(REPORTS)/bad_constraints.txt | grep -q "STA-0349" && \
	  $(PLACE_GATE) $(REPORTS)/bad_constraints.txt | grep -q "unconstrained endpoint: mpx" || \
	  { echo "the placement gate passed a bad constraint file"; exit 1; }
	@echo "the placement gate failed the bad constraint file, as it must"

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with every input one level below. Scan is held off
# by scan_en, and the scan outputs are taken off both designs. The reference
# has x findings (reads past the end of a table), hence golden_x: dont_care.
EQ_REFERENCE := $(EQ_DIR)/reference/fmeq.v
EQ_CLOCKS := clk_dsp, clk_aud, hclk, scan_clk

$(EQ_REFERENCE): $(RTL_FILES) $(SRAM_LIB)
	@mkdir -p $(@D)
	gatesyn ref --top fmeq --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQ_DIR)/reference/findings.txt -o $@ $(RTL_FILES) > $(EQ_DIR)/reference/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/reference/ref.log; exit 1)

$(EQ_DIR)/job.yaml: $(EQ_REFERENCE) $(PLACE_DB) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/hints $(EQ_DIR)/library
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/hints
	mkdir -p $(EQ_DIR)/library
	cp $(SLOW_LIB) $(SRAM_LIB) $(EQ_DIR)/library/
	{ echo "input_paths:"; \
	  echo "  - ['reference/fmeq.v', 'reference/fmeq.v.boxes']"; \
	  echo "  - ['netlist/fmeq.v', 'reference/fmeq.v.boxes']"; \
	  echo "verilog_design1_top: 'fmeq'"; \
	  echo "verilog_design2_top: 'fmeq'"; \
	  echo "liberty_files: ['library/$(notdir $(SLOW_LIB))', 'library/$(notdir $(SRAM_LIB))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock_gates: as_enables"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $@

.PHONY: equivalence
equivalence: $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status

# The job must find a placed netlist whose hreadyout and hrdata[0] drivers are
# swapped unequal (eqcheck exit 1)
.PHONY: equivalence-bad
equivalence-bad: $(EQ_DIR)/job.yaml
	@mkdir -p $(EQ_DIR)/netlist_bad
	@grep -q '\.X(hreadyout))' $(EQ_DIR)/netlist/fmeq.v && grep -q '\.X(hrdata\[0\]))' $(EQ_DIR)/netlist/fmeq.v \
	  || { echo "equivalence-bad: the output drivers to swap are not in the netlist"; exit 1; }
	@sed -e 's/\.X(hreadyout))/.X(swapped_output))/' -e 's/\.X(hrdata\[0\]))/.X(hreadyout))/' \
	  -e 's/\.X(swapped_output))/.X(hrdata[0]))/' $(EQ_DIR)/netlist/fmeq.v > $(EQ_DIR)/netlist_bad/fmeq.v
	@sed -e 's#netlist/fmeq\.v#netlist_bad/fmeq.v#; s#report\.json#report_bad.json#; s#eqcheck\.log#eqcheck_bad.log#' \
	  -e 's#budget_wall_s: .*#budget_wall_s: 600#' $(EQ_DIR)/job.yaml > $(EQ_DIR)/job_bad.yaml
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job_bad.yaml > eqcheck_bad.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck_bad.out; \
	  if [ $$status -ne 1 ]; then echo "the equivalence job did not find the swapped outputs (exit $$status)"; exit 1; fi

# Floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --start $(GRID_DEF) \
	  --package $(filter %fmeq_pkg.sv,$(RTL_FILES))

# The floorplan check must see its bad case fail on the rule that the case breaks
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD); case_dir=tests/cases/floorplan_bad_orientation; \
	if python3 scripts/check_floorplan.py $$case_dir/fmeq.def --start $$case_dir/fmeq.def \
	    --settings $$case_dir/settings.tcl > $(BUILD)/floorplan_bad.txt 2>&1; then \
	  cat $(BUILD)/floorplan_bad.txt; echo "floorplan check passed a bad floorplan"; exit 1; fi; \
	grep "^FAIL orientation" $(BUILD)/floorplan_bad.txt || { cat $(BUILD)/floorplan_bad.txt; exit 1; }

# CI: synthesis through placement, the gates above, equivalence and the DEF
# for the early sign-off run
.PHONY: ci-flow
ci-flow: check-place check-place-bad check-floorplan check-floorplan-bad equivalence equivalence-bad
	@grep -h "^summary" $(PLACE_REPORTS)
	@echo "placed DEF: $(PLACE_DEF)"
