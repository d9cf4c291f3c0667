# fmeq implementation
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/simulate.mk
-include tools/checks.mk

.PHONY: help
help:
	@echo "layout:      synth floorplan scan grid place place-reports image cts route eco final"
	@echo "views:       gds lef liberty netlist spef sdc views layout-image"
	@echo "checks:      check-place check-floorplan equivalence ci-flow check-scan-shift check-four-state"
	@echo "             route-reports check-route insertion-report check-floorplan-final"
	@echo "simulation:  sim-bench sim-clock-control"
	@echo "sign-off:    signoff (every stage, the sign-off run and the checks above)"

# Picture of the placed floorplan, registers coloured by unit
.PHONY: image
image: $(PLACE_DB)
	python3 scripts/placement_image.py $(PLACE_DEF) $(BUILD)/3_place.png
