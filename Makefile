# fmeq implementation
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/views.mk
include tools/simulate.mk
-include tools/checks.mk

.PHONY: help
help:
	@echo "layout:      synth floorplan scan grid place place-reports image cts spares route eco final"
	@echo "views:       gds lef liberty netlist spef sdc views layout-image views-readback views-readback-bad"
	@echo "checks:      check-place check-floorplan equivalence ci-flow check-scan-shift check-four-state"
	@echo "             route-reports check-route insertion-report insertion-report-bad check-floorplan-final"
	@echo "             equivalence-synth equivalence-final equivalence-final-bad gate-checks gate-checks-bad"
	@echo "             check-revision-netlist"
	@echo "simulation:  sim-bench sim-clock-control sim-clock-control-bad (fast root only) sim-converter-lead"
	@echo "             sim-converter-lead-bad"
	@echo "power:       power-report power-report-bad (breakdown of the last sign-off run)"
	@echo "             bank-activity bank-activity-bad (load duty and gating of each register bank)"
	@echo "sign-off:    signoff (every stage, the sign-off run and the checks above, then the same for fmeq_l3"
	@echo "             and fmeq_c)"
	@echo "fmeq_l3:     fmeq_l3-TARGET builds any target above for the three-lane derivative in build/fmeq_l3,"
	@echo "             fmeq_l3-candidates places both floorplan candidates of lane 2's pair"
	@echo "fmeq_c:      fmeq_c-TARGET builds any target above for the compact-outline derivative in build/fmeq_c,"
	@echo "             fmeq_c-candidates places both splits of the row gaps"

# The three-lane derivative, in a build folder of its own
fmeq_l3-%:
	@$(MAKE) --no-print-directory VARIANT=fmeq_l3 $*

# The compact-outline derivative, in a build folder of its own
fmeq_c-%:
	@$(MAKE) --no-print-directory VARIANT=fmeq_c $*

# Picture of the placed floorplan, registers coloured by unit
.PHONY: image
image: $(PLACE_DB)
	python3 scripts/placement_image.py $(PLACE_DEF) $(BUILD)/3_place.png

# Power breakdown of the last sign-off run
# The netlist must be the one that the sign-off run read, since every cell of
# either file must be found in the other.
SIGNOFF_DIR := build/signoff/$(VARIANT)
BREAKDOWN_NETLIST ?= $(FINAL_NETLIST)
POWER_INPUTS := $(SIGNOFF_DIR)/power/instances.tsv $(BREAKDOWN_NETLIST) $(SIGNOFF_DIR)/report.json

.PHONY: power-report power-report-bad
power-report:
	@mkdir -p $(REPORTS)
	@python3 scripts/power_report.py $(POWER_INPUTS) > $(REPORTS)/power.txt 2>&1; \
	  status=$$?; cat $(REPORTS)/power.txt; exit $$status

# The report must fail on an instance table cut in the middle of a line
power-report-bad:
	@mkdir -p $(REPORTS)
	@head -c 1000000 $(SIGNOFF_DIR)/power/instances.tsv > $(REPORTS)/power_cut.tsv
	@if python3 scripts/power_report.py $(REPORTS)/power_cut.tsv $(BREAKDOWN_NETLIST) $(SIGNOFF_DIR)/report.json \
	    > $(REPORTS)/power_bad.txt 2>&1; then \
	  echo "the power report passed a cut instance table"; exit 1; fi
	@grep "^FAIL" $(REPORTS)/power_bad.txt
	@echo "the power report failed the cut instance table, as it must"

# Register banks, their load duty on the workload run and their gates
ACTIVITY := $(SIGNOFF_DIR)/activity/activity.tcl

.PHONY: bank-activity bank-activity-bad
bank-activity:
	@mkdir -p $(REPORTS)
	@python3 scripts/bank_activity.py $(ACTIVITY) $(BREAKDOWN_NETLIST) --list > $(REPORTS)/banks.txt 2>&1; \
	  status=$$?; head -60 $(REPORTS)/banks.txt; exit $$status

# It must fail on an annotation that lacks a register's pins
bank-activity-bad:
	@mkdir -p $(REPORTS)
	@grep -v -F '.Q)' $(ACTIVITY) > $(REPORTS)/activity_cut.tcl
	@if python3 scripts/bank_activity.py $(REPORTS)/activity_cut.tcl $(BREAKDOWN_NETLIST) \
	    > $(REPORTS)/banks_bad.txt 2>&1; then \
	  echo "the bank report passed an annotation without output pins"; exit 1; fi
	@grep "^FAIL" $(REPORTS)/banks_bad.txt
	@echo "the bank report failed the annotation without output pins, as it must"

# The breakdown reads the sign-off run's reports and the revision case the
# final netlist, so under -j they are a make of their own, started once the
# sign-off run has ended (they ran ahead of it in the first release attempt)
.PHONY: signoff-reports
signoff-reports: signoff-run
	@$(MAKE) --no-print-directory power-report bank-activity check-revision-netlist

signoff: signoff-reports
signoff: sim-converter-lead sim-converter-lead-bad
signoff: views-readback
