# Synthesis, place and route and equivalence with the team tools

THREADS ?= 8
CHECK_THREADS ?= 4

# Derivatives
# VARIANT names a derivative of fmeq. Its design file sets its defines, its
# settings file flow/VARIANT.tcl what differs in the layout, and it is built
# in a folder of its own.
VARIANT ?= fmeq
ifeq ($(VARIANT),fmeq)
DESIGN_FILE := design.json
RTL_DEFINES :=
VARIANT_SETTINGS :=
else
DESIGN_FILE := designs/$(VARIANT).json
BUILD := build/$(VARIANT)
RTL_DEFINES := $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines", {}); \
  print(" ".join(f"{name}={value}" for name, value in sorted(defines.items())))' $(DESIGN_FILE))
VARIANT_SETTINGS := flow/$(VARIANT).tcl
endif
# A derivative's bench cases are tests/cases/PREFIX_NAME (l3_ for fmeq_l3)
CASE_PREFIX := $(if $(RTL_DEFINES),$(patsubst fmeq_%,%_,$(VARIANT)))
export VARIANT RTL_DEFINES

BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8

CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# The platform's LEFs, which sign-off reads too. The kit's own cell LEF gives
# other gate areas, and the router's antenna repair passed 14 nets that
# sign-off's check then failed on met4.
FLOW_HOME ?= /opt/orfs/flow
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_KIT_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds
SRAM_KIT_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/lib/$(SRAM).lef
corner_lib = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

RTL_FILES ?= rtl/fmeq_pkg.sv $(filter-out rtl/fmeq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Cells kept out of synthesis. Scan flops come only from scan insertion, and
# so do latches. Enable flops are left out because their scan twins are slow,
# the plain clock gates lack the test enable, and the _0 cells are too weak
# for the slow corner.
SYNTH_DONT_USE ?= sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dl* \
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__*_0

CLOCK_GATE_MIN_BITS ?= 8

export THREADS PDK_ROOT SLOW_LIB TYPICAL_LIB FAST_LIB TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB SYNTH_DONT_USE \
  RTL_FILES CLOCK_GATE_MIN_BITS

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fmeq.v

# Content stamps
# A stage depends on the stamp of its own sources and settings, not on their
# dates. The stamp holds their checksums and is rewritten only when these
# change, so a new checkout over a kept build folder redoes only the stages
# whose sources differ.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(SOURCES_$*)) || echo missing; echo '$(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: sources changed"; fi

SOURCES_sram := scripts/sram_liberty.py scripts/sram_lef.py
SOURCES_synth := $(RTL_FILES) tools/synth.tcl constraints/fmeq_func.sdc constraints/fmeq_common.sdc
SETTINGS_synth := $(SYNTH_DONT_USE) $(CLOCK_GATE_MIN_BITS) $(RTL_DEFINES)

# Run-time SRAM views
# The Liberty copy has no 0.04 ns pin slew limit, and the LEF copy gives each
# input pin a gate area for the antenna check.
$(SRAM_LIB): $(STAMPS)/sram.sha
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py $(SRAM_KIT_LIB) $@

$(SRAM_LEF): $(STAMPS)/sram.sha
	@mkdir -p $(@D)
	python3 scripts/sram_lef.py $(SRAM_KIT_LEF) $@

# Synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha $(SRAM_LIB)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/fmeq_func.sdc CONSTRAINTS_DIR=constraints \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log || true

# Layout stages
# Each stage reads the database of the one before and saves its own.
# The _0 cells are kept out of the layout as well. Repair sized gates down to
# and2_0, which broke npc.2 beside fillers and other cells in eight places.
LAYOUT_DONT_USE ?= sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__*_0
export FLOW_HOME LAYOUT_DONT_USE LANE2_PLACEMENT MACRO_CHANNEL
# Layout runs are pinned to THREADS cores, and the reports to CHECK_THREADS
PIN_CPUS ?= 0-$(shell expr $(THREADS) - 1)
LAYPNR = taskset -c $(PIN_CPUS) laypnr -exit -no_splash -threads $(THREADS)
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl $(VARIANT_SETTINGS) $(wildcard constraints/*.sdc)

FLOORPLAN_DB := $(BUILD)/2_1_floorplan.odb
SOURCES_floorplan := flow/floorplan.tcl $(FLOW_SCRIPTS) $(TECH_LEF) $(CELL_LEF)
SETTINGS_floorplan := $(LAYOUT_DONT_USE) $(LANE2_PLACEMENT) $(MACRO_CHANNEL)

.PHONY: floorplan
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SRAM_LEF) $(STAMPS)/floorplan.sha
	@mkdir -p $(BUILD)/logs
	NETLIST=$< OUTPUT_DB=$@ $(LAYPNR) -log $(BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

SCAN_DB := $(BUILD)/2_2_scan.odb

.PHONY: scan
scan: $(SCAN_DB)

SOURCES_scan := flow/scan_insert.tcl $(FLOW_SCRIPTS)

$(SCAN_DB): $(FLOORPLAN_DB) $(STAMPS)/scan.sha
	INPUT_DB=$< OUTPUT_DB=$@ $(LAYPNR) -log $(BUILD)/logs/2_2_scan.log flow/scan_insert.tcl

GRID_DB := $(BUILD)/2_3_grid.odb
GRID_DEF := $(BUILD)/2_3_grid.def

.PHONY: grid
grid: $(GRID_DB)

SOURCES_grid := flow/power.tcl $(FLOW_SCRIPTS)

$(GRID_DB): $(SCAN_DB) $(STAMPS)/grid.sha
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(GRID_DEF) OUTPUT_FEEDS=$(BUILD)/supply_feeds.txt \
	  $(LAYPNR) -log $(BUILD)/logs/2_3_grid.log flow/power.tcl

PLACE_DB := $(BUILD)/3_place.odb
PLACE_DEF := $(BUILD)/3_place.def
PLACE_NETLIST := $(BUILD)/3_place.v
EQ_DIR := $(BUILD)/equivalence

.PHONY: place
place: $(PLACE_DB)

SOURCES_place := flow/place.tcl flow/scan_stitch.tcl flow/fast_root.tcl $(FLOW_SCRIPTS)

$(PLACE_DB): $(GRID_DB) $(STAMPS)/place.sha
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

SOURCES_reports := flow/report.tcl $(FLOW_SCRIPTS)

$(REPORTS)/place_%.txt: $(PLACE_DB) $(STAMPS)/reports.sha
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

SOURCES_reference := $(RTL_FILES)
SETTINGS_reference := $(RTL_DEFINES)

$(EQ_REFERENCE): $(STAMPS)/reference.sha $(SRAM_LIB)
	@mkdir -p $(@D)
	gatesyn ref --top fmeq --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
	  --findings $(EQ_DIR)/reference/findings.txt -o $@ $(RTL_FILES) > $(EQ_DIR)/reference/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/reference/ref.log; exit 1)

$(EQ_DIR)/job.yaml: $(EQ_REFERENCE) $(PLACE_DB) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/hints $(EQ_DIR)/library
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/hints
	mkdir -p $(EQ_DIR)/library
	cp $(SLOW_LIB) $(SRAM_LIB) $(EQ_DIR)/library/
	@$(EQ_JOB) > $@

.PHONY: equivalence
equivalence: $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status

# The same check on the synthesized netlist
EQ_JOB = { echo "input_paths:"; \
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
  echo "budget_wall_s: 1800"; }

$(BUILD)/equivalence_synth/netlist/fmeq.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	NETLIST=$< OUTPUT_NETLIST=$@ $(LAYPNR) -log $(@D)/netlist.log scripts/equivalence_netlist.tcl > /dev/null

$(BUILD)/equivalence_final/netlist/fmeq.v: $(BUILD)/final/fmeq.odb
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(LAYPNR) -log $(@D)/netlist.log scripts/equivalence_netlist.tcl > /dev/null

$(BUILD)/equivalence_%/job.yaml: $(EQ_REFERENCE) $(BUILD)/equivalence_%/netlist/fmeq.v
	rm -rf $(@D)/hints $(@D)/library $(@D)/reference
	cp -r $(SYNTH_DIR)/hints $(@D)/hints
	cp -r $(EQ_DIR)/reference $(@D)/reference
	mkdir -p $(@D)/library
	cp $(SLOW_LIB) $(SRAM_LIB) $(@D)/library/
	@$(EQ_JOB) > $@

# The final netlist is compared with the synthesized one, register by register,
# and the synthesized one with the RTL. Against the RTL the tree stage's gate
# copies find no partner and the search gives no answer; paired registers
# let each copy stand for its gate.
EQ_FINAL_JOB = { echo "input_paths:"; \
  echo "  - 'golden/fmeq.v'"; \
  echo "  - 'netlist/fmeq.v'"; \
  echo "verilog_design1_top: 'fmeq'"; \
  echo "verilog_design2_top: 'fmeq'"; \
  echo "liberty_files: ['library/$(notdir $(SLOW_LIB))', 'library/$(notdir $(SRAM_LIB))']"; \
  echo "registers: paired"; \
  echo "cloned_gates: allow"; \
  echo "clock_gates: as_enables"; \
  echo "control_rule: off"; \
  echo "clock: [$(EQ_CLOCKS)]"; \
  echo "constants: {scan_en: 0}"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  echo "threads: $(CHECK_THREADS)"; \
  echo "budget_wall_s: 1800"; }

$(BUILD)/equivalence_final/job.yaml: $(BUILD)/equivalence_synth/netlist/fmeq.v $(BUILD)/equivalence_final/netlist/fmeq.v
	rm -rf $(@D)/golden $(@D)/library
	mkdir -p $(@D)/golden $(@D)/library
	cp $< $(@D)/golden/fmeq.v
	cp $(SLOW_LIB) $(SRAM_LIB) $(@D)/library/
	@$(EQ_FINAL_JOB) > $@

.PHONY: equivalence-synth equivalence-final
equivalence-synth equivalence-final: equivalence-%: $(BUILD)/equivalence_%/job.yaml
	@cd $$(realpath $(BUILD)/equivalence_$*) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status

equivalence-final: equivalence-synth

# The final job must fail on a copy of the final netlist in which one gate copy
# of the host address bank has its enable held at 1, and name a register of
# that bank. The checker finds the difference there but ends with exit 2
# (registers that no name pairs), so any exit but 0 counts.
EQ_FINAL_DIR := $(BUILD)/equivalence_final
EQ_PLANTED_GATE := u_ahb\.u_address_gate\.u_gate\.u_cell_leaf2

.PHONY: equivalence-final-bad
equivalence-final-bad: $(EQ_FINAL_DIR)/job.yaml
	@mkdir -p $(EQ_FINAL_DIR)/netlist_bad
	@sed "s/\($(EQ_PLANTED_GATE)  (\.GATE(\)[^)]*)/\11'b1)/" $(EQ_FINAL_DIR)/netlist/fmeq.v \
	  > $(EQ_FINAL_DIR)/netlist_bad/fmeq.v
	@if cmp -s $(EQ_FINAL_DIR)/netlist/fmeq.v $(EQ_FINAL_DIR)/netlist_bad/fmeq.v; then \
	  echo "equivalence-final-bad: the fault was not planted"; exit 1; fi
	@sed -e 's#netlist/fmeq\.v#netlist_bad/fmeq.v#; s#report\.json#report_bad.json#; s#eqcheck\.log#eqcheck_bad.log#' \
	  -e 's#budget_wall_s: .*#budget_wall_s: 900#' $(EQ_FINAL_DIR)/job.yaml > $(EQ_FINAL_DIR)/job_bad.yaml
	@cd $$(realpath $(EQ_FINAL_DIR)) && eqcheck --config job_bad.yaml > eqcheck_bad.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck_bad.out; \
	  if [ $$status -eq 0 ]; then echo "the final job passed the gate copy held open"; exit 1; fi; \
	  grep -q -E 'u_ahb\.(address\[|target_aud\$$|write\$$)' report_bad.json \
	    || { echo "the final job failed without naming the host address bank (exit $$status)"; exit 1; }
	@echo "the final job failed the gate copy held open, as it must"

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
# The derivative's settings file is read over fmeq's, and its defines give
# the chain count
FLOORPLAN_CHECK_ARGS = --settings flow/settings.tcl $(VARIANT_SETTINGS) \
  --package $(filter %fmeq_pkg.sv,$(RTL_FILES)) $(if $(RTL_DEFINES),--defines "$(RTL_DEFINES)")

check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --start $(GRID_DEF) $(FLOORPLAN_CHECK_ARGS)

# The floorplan check must see its bad case fail on the rule that the case breaks
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD); case_dir=tests/cases/floorplan_bad_orientation; \
	if python3 scripts/check_floorplan.py $$case_dir/fmeq.def --start $$case_dir/fmeq.def \
	    --settings $$case_dir/settings.tcl > $(BUILD)/floorplan_bad.txt 2>&1; then \
	  cat $(BUILD)/floorplan_bad.txt; echo "floorplan check passed a bad floorplan"; exit 1; fi; \
	grep "^FAIL orientation" $(BUILD)/floorplan_bad.txt || { cat $(BUILD)/floorplan_bad.txt; exit 1; }

# Tracks of the gaps between the macros from the LEFs and the grid, and the
# nets that a global route of the placed design carries through each gap
# (doc/floorplan.rst, Compact-outline derivative)
GAP_REPORT := $(REPORTS)/gaps.txt

.PHONY: gap-report
gap-report: $(GAP_REPORT)
	@cat $<

$(GAP_REPORT): $(PLACE_DB) scripts/gap_tracks.py scripts/gap_demand.py scripts/route_guides.tcl
	@mkdir -p $(REPORTS)
	INPUT_DB=$(PLACE_DB) OUTPUT=$(REPORTS)/place.guide $(LAYPNR) -log $(BUILD)/logs/gap_guides.log \
	  scripts/route_guides.tcl > /dev/null
	python3 scripts/gap_tracks.py $(TECH_LEF) $(SRAM_KIT_LEF) $(GRID_DEF) flow/settings.tcl $(VARIANT_SETTINGS) > $@.new
	python3 scripts/gap_demand.py $(TECH_LEF) $(SRAM_KIT_LEF) $(PLACE_DEF) $(REPORTS)/place.guide \
	  flow/settings.tcl $(VARIANT_SETTINGS) >> $@.new
	mv $@.new $@

# The outline rule must fail a die limit that the outline breaks
.PHONY: check-floorplan-outline-bad
check-floorplan-outline-bad: $(PLACE_DB)
	@if python3 scripts/check_floorplan.py $(PLACE_DEF) --start $(GRID_DEF) $(FLOORPLAN_CHECK_ARGS) \
	    --settings flow/settings.tcl $(VARIANT_SETTINGS) tests/cases/floorplan_bad_outline/settings.tcl \
	    > $(BUILD)/floorplan_outline_bad.txt 2>&1; then \
	  echo "the floorplan check passed a die over its limit"; exit 1; fi
	@grep "^FAIL outline" $(BUILD)/floorplan_outline_bad.txt || { cat $(BUILD)/floorplan_outline_bad.txt; exit 1; }
	@echo "the outline rule failed the die over its limit, as it must"

# CI: synthesis through placement, the gates above, equivalence and the DEF
# for the early sign-off run
.PHONY: ci-flow
ifeq ($(VARIANT),fmeq)
ci-flow: check-place check-place-bad check-floorplan check-floorplan-bad equivalence equivalence-bad
else
# A derivative's CI flow leaves out the bad inputs, which judge the same
# scripts on fmeq's run
ci-flow: check-place check-floorplan equivalence
endif
	@grep -h "^summary" $(PLACE_REPORTS)
	@echo "placed DEF: $(PLACE_DEF)"

# Clock trees
# The tree builder's options are laypnr's own: a bound on skew, the slew aim
# at register pins, leaf clusters, double-spaced wires on every level and
# the cells to use. Its latencies moved by 0.3 ns from one placement of the
# same RTL to the next, so the stage builds a tree with each candidate below
# and keeps the one that cts.tcl scores closest to the insertion window.
# With buffers in the list it picked buf_16 and clkbuf_16 stages of 0.4 to
# 0.48 ns at the slow corner, and the latest clk_dsp sinks came 0.2 to 0.4 ns
# past the window, hence two candidates of clock inverters alone.
CLOCK_INVERTERS := {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
CTS_ARGS_1 ?= -max_skew 0.45 -sink_clustering_size 30 -sink_clustering_max_diameter 150 -max_slew 0.2 \
  -apply_ndr full -buf_list $(CLOCK_INVERTERS)
CTS_ARGS_2 ?= -max_skew 0.45 -sink_clustering_size 20 -sink_clustering_max_diameter 100 -max_slew 0.18 \
  -apply_ndr full -buf_list $(CLOCK_INVERTERS)
CTS_ARGS_3 ?= -max_skew 0.45 -sink_clustering_size 30 -sink_clustering_max_diameter 150 -max_slew 0.2 -apply_ndr full
CTS_ARGS_4 ?= -max_skew 0.45 -sink_clustering_size 25 -sink_clustering_max_diameter 120 -max_slew 0.2 \
  -apply_ndr full -buf_list $(CLOCK_INVERTERS)
CTS_ARGS_5 ?= -max_skew 0.4 -sink_clustering_size 20 -sink_clustering_max_diameter 120 -max_slew 0.2 \
  -apply_ndr full -buf_list $(CLOCK_INVERTERS)
CTS_ARGS_6 ?= -max_skew 0.45 -sink_clustering_size 30 -sink_clustering_max_diameter 150 -max_slew 0.22 \
  -apply_ndr full -buf_list $(CLOCK_INVERTERS)
CTS_CANDIDATES := 1 2 3 4 5 6

CTS_DB := $(BUILD)/4_cts.odb
TREE_DB := $(BUILD)/4_1_tree.odb
CTS_TRIES := $(BUILD)/cts
SOURCES_cts := flow/cts.tcl flow/gate_leaves.tcl flow/fast_root.tcl flow/route_layers.tcl $(FLOW_SCRIPTS)
SETTINGS_cts := $(foreach candidate,$(CTS_CANDIDATES),$(CTS_ARGS_$(candidate)))
SOURCES_shift_hold := flow/shift_hold.tcl flow/route_layers.tcl $(FLOW_SCRIPTS)

.PHONY: cts
cts: $(CTS_DB)

$(CTS_TRIES)/candidate_%.odb: $(PLACE_DB) $(STAMPS)/cts.sha
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_DB=$@ CTS_ARGS='$(CTS_ARGS_$*)' $(LAYPNR) -log $(@:.odb=.log) flow/cts.tcl > /dev/null

# Only this list's logs count, since the folder may hold candidates of an older list
CANDIDATE_LOGS := $(foreach candidate,$(CTS_CANDIDATES),$(CTS_TRIES)/candidate_$(candidate).log)

$(TREE_DB): $(foreach candidate,$(CTS_CANDIDATES),$(CTS_TRIES)/candidate_$(candidate).odb)
	@grep -H "^insertion score" $(CANDIDATE_LOGS)
	@best=$$(grep -H "^insertion score" $(CANDIDATE_LOGS) | sort -t' ' -k3 -g | head -1 | cut -d: -f1); \
	  echo "clock trees: $$best kept"; grep -h "^insertion clk" $$best; \
	  cp $${best%.log}.odb $@; cp $$best $(BUILD)/logs/4_1_tree.log

# Hold of the scan ports in shift mode, which the functional repair leaves out
$(CTS_DB): $(TREE_DB) $(STAMPS)/shift_hold.sha
	INPUT_DB=$< OUTPUT_DB=$@ $(LAYPNR) -log $(BUILD)/logs/4_2_shift_hold.log flow/shift_hold.tcl

# Spare-cell groups
# They go in once the trees are built. Placed ahead of the tree, 96 groups of
# gates made the tree builder give up its slew and load aims for the whole
# clk_dsp tree.
SPARE_DB := $(BUILD)/4_3_spares.odb
SPARE_DEF := $(BUILD)/4_3_spares.def
SOURCES_spares := flow/spares.tcl $(FLOW_SCRIPTS)

.PHONY: spares
spares: $(SPARE_DB)

$(SPARE_DB): $(CTS_DB) $(STAMPS)/spares.sha
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(SPARE_DEF) $(LAYPNR) -log $(BUILD)/logs/4_3_spares.log flow/spares.tcl
	@grep -E "^(spare cells|placed cells|standard-cell area)" $(BUILD)/logs/4_3_spares.log

# Routing
ROUTE_DB := $(BUILD)/5_route.odb
ROUTE_DEF := $(BUILD)/5_route.def
SOURCES_route := flow/route.tcl flow/route_layers.tcl $(FLOW_SCRIPTS)

.PHONY: route
route: $(ROUTE_DB)

$(ROUTE_DB): $(SPARE_DB) $(STAMPS)/route.sha
	@mkdir -p $(REPORTS)
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(ROUTE_DEF) REPORTS=$(REPORTS) \
	  $(LAYPNR) -log $(BUILD)/logs/5_route.log flow/route.tcl

# Parasitics, one SPEF per corner, of the routed and the final design
SOURCES_extract := flow/extract.tcl $(FLOW_SCRIPTS)
ROUTE_SPEF := $(BUILD)/spef_route

$(ROUTE_SPEF)/ss_100C_1v60.spef: $(ROUTE_DB) $(STAMPS)/extract.sha
	INPUT_DB=$< SPEF_DIR=$(@D) $(LAYPNR) -log $(BUILD)/logs/5_extract.log flow/extract.tcl

# Engineering changes on the routed design
# With no setup or hold miss on the extracted route, the stage keeps the
# routed database as it is.
ECO_DB := $(BUILD)/6_eco.odb
SOURCES_eco := flow/eco.tcl $(FLOW_SCRIPTS)

.PHONY: eco
eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) $(ROUTE_SPEF)/ss_100C_1v60.spef $(STAMPS)/eco.sha
	INPUT_DB=$< OUTPUT_DB=$@ SPEF_DIR=$(ROUTE_SPEF) REPORTS=$(REPORTS) \
	  $(LAYPNR) -log $(BUILD)/logs/6_eco.log flow/eco.tcl

# Antenna diodes
# OpenROAD's antenna check, which reads as sign-off does, judges the ECO
# stage's DEF, and laypnr puts a diode beside each pin that it names and
# routes those nets again. With none named the database goes on unchanged.
ANTENNA_DB := $(BUILD)/6_2_antenna.odb
ANTENNA_CHECK_DEF := $(BUILD)/6_eco.def
ANTENNA_CHECK := $(REPORTS)/eco_antennas_plain.rpt
SOURCES_antenna := flow/eco_def.tcl flow/antenna_diodes.tcl flow/check_antennas.tcl $(FLOW_SCRIPTS)

.PHONY: antenna
antenna: $(ANTENNA_DB)

$(ANTENNA_DB): $(ECO_DB) $(STAMPS)/antenna.sha
	@mkdir -p $(REPORTS)
	INPUT_DB=$< OUTPUT_DEF=$(ANTENNA_CHECK_DEF) $(LAYPNR) -log $(BUILD)/logs/6_2_eco_def.log flow/eco_def.tcl
	INPUT_DEF=$(ANTENNA_CHECK_DEF) REPORT=$(ANTENNA_CHECK) taskset -c $(PIN_CPUS) openroad -exit -no_splash \
	  flow/check_antennas.tcl > $(BUILD)/logs/6_2_antenna_check.log 2>&1 \
	  || { tail $(BUILD)/logs/6_2_antenna_check.log; exit 1; }
	@grep -h "ANT-000[12]" $(BUILD)/logs/6_2_antenna_check.log
	INPUT_DB=$< OUTPUT_DB=$@ ANTENNA_REPORT=$(ANTENNA_CHECK) REPORTS=$(REPORTS) \
	  $(LAYPNR) -log $(BUILD)/logs/6_2_antenna.log flow/antenna_diodes.tcl
	@grep -h "^antenna:" $(BUILD)/logs/6_2_antenna.log

# Final database and hand-off views
FINAL := $(BUILD)/final
FINAL_DB := $(FINAL)/fmeq.odb
FINAL_DEF := $(FINAL)/fmeq.def
FINAL_NETLIST := $(FINAL)/fmeq.v
FINAL_SDC := $(FINAL)/fmeq.sdc
FINAL_LEF := $(FINAL)/fmeq.lef
FINAL_GDS := $(FINAL)/fmeq.gds
FINAL_SPEF := $(FINAL)/spef
SOURCES_final := flow/final.tcl $(FLOW_SCRIPTS)

.PHONY: final
final: $(FINAL_DB)

$(FINAL_DB): $(ANTENNA_DB) $(STAMPS)/final.sha
	@mkdir -p $(FINAL)
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(FINAL_DEF) OUTPUT_NETLIST=$(FINAL_NETLIST) \
	  OUTPUT_SDC=$(FINAL_SDC) OUTPUT_LEF=$(FINAL_LEF) \
	  $(LAYPNR) -log $(BUILD)/logs/7_final.log flow/final.tcl

$(FINAL_SPEF)/ss_100C_1v60.spef: $(FINAL_DB) $(STAMPS)/extract.sha
	INPUT_DB=$< SPEF_DIR=$(@D) $(LAYPNR) -log $(BUILD)/logs/7_extract.log flow/extract.tcl

# Picture of the layout
LAYOUT_IMAGE := runs/$(VARIANT)_layout.png

.PHONY: layout-image
layout-image: $(FINAL_GDS)
	taskset -c $(PIN_CPUS) klayout -zz -r scripts/layout_image.py -rd gds=$< \
	  -rd output=$(LAYOUT_IMAGE) -rd width=1000 > $(BUILD)/logs/layout_image.log 2>&1 \
	  || { tail $(BUILD)/logs/layout_image.log; exit 1; }
	@ls -l $(LAYOUT_IMAGE)

# Routed timing, one session per mode on the final SPEF files
ROUTE_REPORTS := $(foreach mode,$(MODES),$(REPORTS)/final_$(mode).txt)

.PHONY: route-reports
route-reports: $(ROUTE_REPORTS)
	@grep -h "^summary" $(ROUTE_REPORTS)

$(REPORTS)/final_%.txt: $(FINAL_DB) $(FINAL_SPEF)/ss_100C_1v60.spef $(STAMPS)/reports.sha
	@mkdir -p $(REPORTS)
	INPUT_DB=$< MODE=$* REPORTS=$(REPORTS) SUPPLY_FEEDS=$(BUILD)/supply_feeds.txt \
	  SPEF_SLOW=$(FINAL_SPEF)/ss_100C_1v60.spef SPEF_FAST=$(FINAL_SPEF)/ff_n40C_1v95.spef \
	  taskset -c $(PIN_CPUS) laypnr -exit -no_splash -threads $(CHECK_THREADS) flow/report.tcl > $@ 2>&1

# Routing gate
# No router violation may be left, and OpenROAD's own antenna check of the
# final DEF must be clean. laypnr's check passed 14 nets on the kit's cell LEF
# that this one failed, so it does not stand in for it.
ANTENNA_REPORT := $(REPORTS)/final_antennas.rpt

$(ANTENNA_REPORT): $(FINAL_DB) flow/check_antennas.tcl
	@mkdir -p $(REPORTS)
	INPUT_DEF=$(FINAL_DEF) REPORT=$@ taskset -c $(PIN_CPUS) openroad -exit -no_splash flow/check_antennas.tcl \
	  > $(BUILD)/logs/7_antennas.log 2>&1 || { tail $(BUILD)/logs/7_antennas.log; rm -f $@; exit 1; }

.PHONY: check-route
# The last detailed route is the antenna stage's when it placed a diode, else
# the ECO stage's when it made a round, else the routing stage's.
LAST_ROUTE_LOG = $(shell if grep -q "^antenna: diode" $(BUILD)/logs/6_2_antenna.log 2>/dev/null; then echo $(BUILD)/logs/6_2_antenna.log; \
  elif grep -q "^eco: round 1" $(BUILD)/logs/6_eco.log 2>/dev/null; then echo $(BUILD)/logs/6_eco.log; else echo $(BUILD)/logs/5_route.log; fi)
LAST_ROUTE_DRC = $(shell if grep -q "^antenna: diode" $(BUILD)/logs/6_2_antenna.log 2>/dev/null; then echo $(REPORTS)/antenna_drc.rpt; \
  elif grep -q "^eco: round 1" $(BUILD)/logs/6_eco.log 2>/dev/null; then echo $(REPORTS)/eco_drc.rpt; else echo $(REPORTS)/route_drc.rpt; fi)

check-route: $(FINAL_DB) $(ANTENNA_REPORT)
	@grep -h "Number of violations" $(LAST_ROUTE_LOG) | tail -1
	@test -f $(LAST_ROUTE_DRC) || { echo "no router report: $(LAST_ROUTE_DRC)"; exit 1; }
	@test ! -s $(LAST_ROUTE_DRC) || { echo "router violations: $(LAST_ROUTE_DRC)"; exit 1; }
	@grep -h "ANT-000[12]" $(BUILD)/logs/7_antennas.log
	@grep -q "ANT-0002\] Found 0 net violations" $(BUILD)/logs/7_antennas.log || { echo "antenna violations: $(ANTENNA_REPORT)"; exit 1; }

# Clock insertion delays
# One session per mode and corner collects each sink's arrival, and the
# report holds them to the window at the slow corner.
INSERTION_DIR := $(REPORTS)/insertion
INSERTION_MODES := func capture shift
INSERTION_WINDOW ?= --window clk_dsp=2.6:3.2:0.6 --window clk_aud=0:3.5:0.7
INSERTION_MARGIN ?= 0.1
INSERTION_TABLES := $(foreach mode,$(INSERTION_MODES),$(foreach corner,$(CORNERS),$(INSERTION_DIR)/$(mode)_$(corner).tsv))
SOURCES_insertion := scripts/insertion_delays.tcl scripts/corner_session.tcl flow/settings.tcl $(VARIANT_SETTINGS) $(wildcard constraints/*.sdc)

$(INSERTION_DIR)/%.tsv: $(FINAL_DB) $(FINAL_SPEF)/ss_100C_1v60.spef $(STAMPS)/insertion.sha
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	INPUT_DB=$< MODE=$$mode CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	  SPEF=$(FINAL_SPEF)/$$corner.spef OUTPUT=$@ \
	  taskset -c $(PIN_CPUS) laypnr -exit -no_splash -threads $(CHECK_THREADS) scripts/insertion_delays.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail $(@:.tsv=.log); exit 1; }

.PHONY: insertion-report insertion-report-bad
insertion-report: $(INSERTION_TABLES)
	@python3 scripts/insertion_report.py $(INSERTION_WINDOW) --margin $(INSERTION_MARGIN) --judge ss_100C_1v60 \
	  --modes func,capture $(INSERTION_TABLES) > $(REPORTS)/insertion.txt 2>&1; \
	  status=$$?; cat $(REPORTS)/insertion.txt; exit $$status

# The report must fail a window that the design cannot meet
insertion-report-bad: $(INSERTION_TABLES)
	@if python3 scripts/insertion_report.py --window clk_dsp=2.0:2.4:0.2 --judge ss_100C_1v60 \
	    --modes func,capture $(INSERTION_TABLES) > $(REPORTS)/insertion_bad.txt 2>&1; then \
	  echo "the insertion report passed a window of 2.0 to 2.4 ns"; exit 1; fi
	@grep "^FAIL" $(REPORTS)/insertion_bad.txt | head -5
	@echo "the insertion report failed the narrow window, as it must"
	@if python3 scripts/insertion_report.py $(INSERTION_WINDOW) --margin $(INSERTION_MARGIN) --judge ss_100C_1v60 \
	    --modes func,capture tests/cases/insertion_r2/*.tsv > $(REPORTS)/insertion_margin_bad.txt 2>&1; then \
	  echo "the insertion report passed an SRAM clock pin 31 ps above the floor"; exit 1; fi
	@grep "^FAIL" $(REPORTS)/insertion_margin_bad.txt
	@echo "the insertion report failed the sinks of run R2 on the margin, as it must"

# Clock trial of a placement
# The tree stage's kept tree, every sink's arrival at the slow corner in func
# and capture on a global route of the session (no extraction yet), judged
# against the windows with the same kept margin as the routed layout.
CLOCK_TRIAL_DIR := $(REPORTS)/clock_trial
CLOCK_TRIAL_TABLES := $(foreach mode,func capture,$(CLOCK_TRIAL_DIR)/$(mode)_ss_100C_1v60.tsv)

$(CLOCK_TRIAL_DIR)/%_ss_100C_1v60.tsv: $(CTS_DB) $(STAMPS)/insertion.sha
	@mkdir -p $(@D)
	INPUT_DB=$< MODE=$* CORNER=ss_100C_1v60 CELL_LIB=$(SLOW_LIB) SPEF= OUTPUT=$@ \
	  taskset -c $(PIN_CPUS) laypnr -exit -no_splash -threads $(CHECK_THREADS) scripts/insertion_delays.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail $(@:.tsv=.log); exit 1; }

.PHONY: clock-trial
clock-trial: $(CLOCK_TRIAL_TABLES)
	@python3 scripts/insertion_report.py $(INSERTION_WINDOW) --margin $(INSERTION_MARGIN) --judge ss_100C_1v60 \
	  --modes func,capture $(CLOCK_TRIAL_TABLES) > $(REPORTS)/clock_trial.txt 2>&1; \
	  status=$$?; cat $(REPORTS)/clock_trial.txt; exit $$status

# Clock-gating checks
# One session per mode and corner reads every gate's setup and hold slack at
# its enable pin, and the report holds them to zero.
GATE_CHECK_DIR := $(REPORTS)/gate_checks
GATE_CHECK_TABLES := $(foreach mode,$(INSERTION_MODES),$(foreach corner,$(CORNERS),$(GATE_CHECK_DIR)/$(mode)_$(corner).tsv))
SOURCES_gatechecks := scripts/gate_checks.tcl scripts/corner_session.tcl flow/settings.tcl $(VARIANT_SETTINGS) $(wildcard constraints/*.sdc)

$(GATE_CHECK_DIR)/%.tsv: $(FINAL_DB) $(FINAL_SPEF)/ss_100C_1v60.spef $(STAMPS)/gatechecks.sha
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	INPUT_DB=$< MODE=$$mode CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	  SPEF=$(FINAL_SPEF)/$$corner.spef OUTPUT=$@ \
	  taskset -c $(PIN_CPUS) laypnr -exit -no_splash -threads $(CHECK_THREADS) scripts/gate_checks.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail $(@:.tsv=.log); exit 1; }

.PHONY: gate-checks gate-checks-bad
# The derivative's fast root has its gating check at the clock NAND.
GATE_CHECK_ROOT := $(if $(filter FMEQ_FAST_DSP_ROOT=%,$(RTL_DEFINES)),u_dsp_clock.g_fast_root.u_root.u_clock_nand)
GATE_CHECK_FLAGS := $(if $(GATE_CHECK_ROOT),--fast-root $(GATE_CHECK_ROOT))

gate-checks: $(GATE_CHECK_TABLES)
	@python3 scripts/gate_checks_report.py $(GATE_CHECK_FLAGS) $(GATE_CHECK_TABLES) > $(REPORTS)/gate_checks.txt 2>&1; \
	  status=$$?; cat $(REPORTS)/gate_checks.txt; exit $$status

# The report must fail a margin that no gate keeps, and for a fast root the
# tables with the root's setup slack made untimed
gate-checks-bad: $(GATE_CHECK_TABLES)
	@if python3 scripts/gate_checks_report.py $(GATE_CHECK_FLAGS) --margin 100 $(GATE_CHECK_TABLES) \
	    > $(REPORTS)/gate_checks_bad.txt 2>&1; then \
	  echo "the gate check report passed a margin of 100 ns"; exit 1; fi
	@grep -m 3 "^FAIL" $(REPORTS)/gate_checks_bad.txt
	@echo "the gate check report failed the margin of 100 ns, as it must"
ifneq ($(GATE_CHECK_ROOT),)
	@mkdir -p $(GATE_CHECK_DIR)/bad_root
	@for table in $(GATE_CHECK_TABLES); do \
	  awk -F '\t' -v OFS='\t' '$$3 == "$(GATE_CHECK_ROOT)" { $$5 = "INF" } { print }' $$table \
	    > $(GATE_CHECK_DIR)/bad_root/$$(basename $$table); done
	@if cmp -s $(firstword $(GATE_CHECK_TABLES)) $(GATE_CHECK_DIR)/bad_root/$(notdir $(firstword $(GATE_CHECK_TABLES))); then \
	  echo "gate-checks-bad: the root's slack was not changed"; exit 1; fi
	@if python3 scripts/gate_checks_report.py $(GATE_CHECK_FLAGS) $(GATE_CHECK_DIR)/bad_root/*.tsv \
	    > $(REPORTS)/gate_checks_bad_root.txt 2>&1; then \
	  echo "the gate check report passed the fast root untimed"; exit 1; fi
	@grep -m 3 "^FAIL" $(REPORTS)/gate_checks_bad_root.txt
	@echo "the gate check report failed the fast root untimed, as it must"
endif

SIGNOFF_CONFIG := signoff/$(VARIANT).toml

# The start of placement and the feed points
START_GRID_DEF = $(GRID_DEF)
START_FEEDS = $(BUILD)/supply_feeds.txt
START_FEEDS_DB = $(GRID_DB)

# Floorplan and utilization on the final layout
.PHONY: check-floorplan-final
check-floorplan-final: $(FINAL_DB)
	python3 scripts/check_floorplan.py $(FINAL_DEF) --start $(START_GRID_DEF) $(FLOORPLAN_CHECK_ARGS)

# The clock-gate rule must fail a limit of no gate, which the bank gates break
.PHONY: check-floorplan-final-bad
check-floorplan-final-bad: $(FINAL_DB)
	@if python3 scripts/check_floorplan.py $(FINAL_DEF) --start $(START_GRID_DEF) --max-clock-gates 0 \
	    $(FLOORPLAN_CHECK_ARGS) > $(BUILD)/floorplan_final_bad.txt 2>&1; then \
	  echo "the floorplan check passed registers behind a clock gate with a limit of none"; exit 1; fi
	@grep "^FAIL clock gates" $(BUILD)/floorplan_final_bad.txt || { cat $(BUILD)/floorplan_final_bad.txt; exit 1; }
	@echo "the clock-gate rule failed the limit of none, as it must"

# Supply sources of the sign-off configuration against the grid's feed points.
# The points move with the core, so a new floorplan needs a new list.
.PHONY: check-feeds check-feeds-bad
check-feeds: $(START_FEEDS_DB)
	python3 scripts/check_feeds.py $(START_FEEDS) $(SIGNOFF_CONFIG)

# The check must fail a feed list with one point moved
check-feeds-bad: $(START_FEEDS_DB)
	@sed '1s/ [0-9.]*$$/ 1.000/' $(START_FEEDS) > $(BUILD)/supply_feeds_bad.txt
	@if python3 scripts/check_feeds.py $(BUILD)/supply_feeds_bad.txt $(SIGNOFF_CONFIG); then \
	  echo "the supply source check passed a moved feed point"; exit 1; fi
	@echo "the supply source check failed the moved feed point, as it must"

# Sign-off
# The whole run takes most of an hour and up to 30 GB, so nothing heavy
# should run beside it. SIGNOFF_ONLY narrows it while iterating, and
# SIGNOFF_FLAGS passes --release or --record.
SIGNOFF_JOBS ?= 8

.PHONY: signoff-run signoff
signoff-run: $(FINAL_GDS) $(FINAL_DB) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out $(SIGNOFF_OUT))

# The scan shift simulation runs on the final netlist, clock trees included.
# It is its own make, started once the final stage has written the netlist,
# so that with -j it cannot run ahead of it.
.PHONY: check-scan-shift-final
check-scan-shift-final: $(FINAL_DB)
	@$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

signoff: signoff-run insertion-report gate-checks check-floorplan-final check-route check-feeds check-scan-shift-final check-four-state \
  sim-clock-control equivalence-final equivalence-final-bad
ifneq ($(filter FMEQ_FAST_DSP_ROOT=%,$(RTL_DEFINES)),)
signoff: sim-clock-control-bad gate-checks-bad
endif

# The compact-outline derivative's synthesized netlist is fmeq's released
# one, byte for byte: the same RTL, script and settings, and the flow writes
# no level name into it.
FMEQ_SYNTH_SHA256 := 79e212ad2c2a6a37187d5cc447e09fef46ed99f54afccd88a6bc61516720573a

.PHONY: check-synth-same check-synth-same-bad
check-synth-same: $(SYNTH_NETLIST)
	@python3 scripts/check_checksum.py $(SYNTH_NETLIST) $(FMEQ_SYNTH_SHA256)

# The check must fail a copy with one cell's name changed
check-synth-same-bad: $(SYNTH_NETLIST)
	@sed '0,/ sky130_fd_sc_hd__/s// sky130_fd_sc_hd_x_/' $(SYNTH_NETLIST) > $(SYNTH_DIR)/fmeq_bad.v
	@if python3 scripts/check_checksum.py $(SYNTH_DIR)/fmeq_bad.v $(FMEQ_SYNTH_SHA256) > $(SYNTH_DIR)/same_bad.txt 2>&1; then \
	  cat $(SYNTH_DIR)/same_bad.txt; echo "the netlist check passed a changed netlist"; exit 1; fi
	@grep "^FAIL" $(SYNTH_DIR)/same_bad.txt
	@echo "the netlist check failed the changed netlist, as it must"

ifeq ($(VARIANT),fmeq_c)
signoff: check-synth-same check-synth-same-bad check-floorplan-outline-bad
endif

# Every level
# make signoff at fmeq goes on to each derivative's own, one after the other.
DERIVATIVES := fmeq_l3 fmeq_c

.PHONY: signoff-derivatives
ifeq ($(VARIANT),fmeq)
signoff: signoff-derivatives
signoff-derivatives:
	@for variant in $(DERIVATIVES); do $(MAKE) --no-print-directory VARIANT=$$variant signoff || exit 1; done
endif

# Floorplan candidates of a derivative
# Each candidate is placed in a folder of its own, and its figures are read
# from the placed database. fmeq_l3's place lane 2's pair, fmeq_c's split the
# row gaps with pair channels of 60 or 45 um.
ifeq ($(VARIANT),fmeq_c)
CANDIDATE_SETTING := MACRO_CHANNEL
CANDIDATES ?= 60 45
else
CANDIDATE_SETTING := LANE2_PLACEMENT
CANDIDATES ?= middle west
endif
CANDIDATE_ROOT := build/$(VARIANT)/candidates
SOURCES_figures := flow/candidate_figures.tcl $(FLOW_SCRIPTS)

.PHONY: candidates candidate-figures
candidates:
	@for candidate in $(CANDIDATES); do \
	  $(MAKE) --no-print-directory candidate-figures BUILD=$(CANDIDATE_ROOT)/$$candidate $(CANDIDATE_SETTING)=$$candidate \
	    || exit 1; \
	done
	@grep -H "^candidate\|GRT-9010" $(foreach candidate,$(CANDIDATES),$(CANDIDATE_ROOT)/$(candidate)/reports/figures.txt)

candidate-figures: $(REPORTS)/figures.txt

$(REPORTS)/figures.txt: $(PLACE_DB) $(STAMPS)/figures.sha
	@mkdir -p $(REPORTS)
	INPUT_DB=$< REPORTS=$(REPORTS) laypnr -exit -no_splash -threads $(CHECK_THREADS) flow/candidate_figures.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }

# Clock-tree trials of the derivative
# Each trial builds the tree stage's tree with the kept option set on the
# placed database, changes it as flow/tree_trial.tcl names, and reports
# plain arrivals on a global route (runs/l3_2_clock.rst).
TREE_TRIALS ?= builder trunk own_a own_b own_c open_gates open_gates_16 nand_mux mux2i a22oi
TREE_TRIAL_ARGS ?= $(CTS_ARGS_5)
TREE_TRIAL_DIR := $(BUILD)/tree_trials
SOURCES_tree_trial := flow/tree_trial.tcl flow/clock_tree.tcl flow/gate_leaves.tcl flow/fast_root.tcl flow/route_layers.tcl $(FLOW_SCRIPTS)
SETTINGS_tree_trial := $(TREE_TRIAL_ARGS)

.PHONY: tree-trials
tree-trials: $(foreach trial,$(TREE_TRIALS),$(TREE_TRIAL_DIR)/$(trial).log)
	@grep -h "^trial" $^

# TREE_TRIAL_START names another placed database, such as an earlier run's.
TREE_TRIAL_START ?= $(PLACE_DB)

$(TREE_TRIAL_DIR)/%.log: $(TREE_TRIAL_START) $(STAMPS)/tree_trial.sha
	@mkdir -p $(@D)
	TREE_TRIAL=$* INPUT_DB=$< CTS_ARGS='$(TREE_TRIAL_ARGS)' $(LAYPNR) -log $@ flow/tree_trial.tcl > /dev/null \
	  || { tail -20 $@; exit 1; }
