# Hand-off views of the final layout
VIEW_SDCS := $(foreach mode,$(MODES),$(FINAL)/fmeq_$(mode).sdc)
ABSTRACT_LEF := $(FINAL)/fmeq_abstract.lef
POWER_NETLIST := $(FINAL)/fmeq_pg.v
FUNC_LIBS := $(foreach corner,$(CORNERS),$(FINAL)/lib/fmeq_$(corner).lib)
SHIFT_LIBS := $(foreach corner,$(CORNERS),$(FINAL)/lib/fmeq_shift_$(corner).lib)
FINAL_LIBS := $(FUNC_LIBS) $(SHIFT_LIBS)
SOURCES_views := flow/views.tcl $(FLOW_SCRIPTS)

# GDS from the final DEF, with the kit's cell and SRAM layouts
SOURCES_gds := scripts/gds_merge.py

$(FINAL_GDS): $(FINAL_DB) $(SRAM_LEF) $(STAMPS)/gds.sha
	taskset -c $(PIN_CPUS) klayout -zz -r scripts/gds_merge.py -rd design=$(FINAL_DEF) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd output=$@ > $(BUILD)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/7_gds.log; exit 1; }
	@tail -3 $(BUILD)/logs/7_gds.log

# Abstract LEF
# The router's abstract blocks every layer over the die, met5 and the wells
# included. The hand-off copy keeps li1 to met4 blocked and met5 free for the
# supply pins.
$(ABSTRACT_LEF): $(FINAL_DB) scripts/lef_abstract.py
	python3 scripts/lef_abstract.py $(FINAL_LEF) $@ --obstruct li1,met1,met2,met3,met4 --power-layer met5

# Netlist with supply pins, for the chip's LVS
$(POWER_NETLIST): $(FINAL_DB) $(STAMPS)/views.sha
	VIEW=netlist INPUT_DB=$< OUTPUT=$@ $(LAYPNR) -log $(BUILD)/logs/8_netlist.log flow/views.tcl

# Standalone constraints
# Each mode is written at each corner in a session of its own, with the port
# budgets counted from that corner's clock arrival as plain numbers. The
# mode's own file takes the slow corner's -max delays and the fast corner's
# -min delays.
CORNER_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FINAL)/sdc/fmeq_$(mode)_$(corner).sdc))

$(CORNER_SDCS): $(FINAL_DB) $(FINAL_SPEF)/ss_100C_1v60.spef $(STAMPS)/views.sha
	@mkdir -p $(@D)
	@name=$(basename $(@F)); mode=$$(echo $$name | cut -d_ -f2); corner=$${name#fmeq_$${mode}_}; \
	VIEW=sdc MODE=$$mode CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	  INPUT_DB=$< SPEF=$(FINAL_SPEF)/$$corner.spef OUTPUT=$@ \
	  $(LAYPNR) -log $(BUILD)/logs/8_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null
	@! grep -n "reference_pin\|/opt/signoff\|^source" $@

$(VIEW_SDCS): $(FINAL)/fmeq_%.sdc: $(FINAL)/sdc/fmeq_%_ss_100C_1v60.sdc $(FINAL)/sdc/fmeq_%_ff_n40C_1v95.sdc
	VIEW=merge MODE=$* SDC_SLOW=$(word 1,$^) SDC_FAST=$(word 2,$^) OUTPUT=$@ tclsh flow/views.tcl

# Liberty of the block, one session a mode and corner
# The view's constraints are the corner's standalone ones without their
# driving cells. The shift views time the scan ports against scan_clk.
$(FINAL)/lib/fmeq_%_view.sdc: $(FINAL)/sdc/fmeq_%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(SHIFT_LIBS): $(FINAL)/lib/fmeq_shift_%.lib: $(FINAL_DB) $(FINAL)/lib/fmeq_shift_%_view.sdc $(STAMPS)/views.sha
	VIEW=liberty CORNER=$* CELL_LIB=$(call corner_lib,$*) VIEW_SDC=$(word 2,$^) \
	  SPEF=$(FINAL_SPEF)/$*.spef INPUT_DB=$< LIBRARY=fmeq_shift_$* OUTPUT=$@ \
	  $(LAYPNR) -log $(BUILD)/logs/8_liberty_shift_$*.log flow/views.tcl

$(FUNC_LIBS): $(FINAL)/lib/fmeq_%.lib: $(FINAL_DB) $(FINAL)/lib/fmeq_func_%_view.sdc $(STAMPS)/views.sha
	VIEW=liberty CORNER=$* CELL_LIB=$(call corner_lib,$*) VIEW_SDC=$(word 2,$^) \
	  SPEF=$(FINAL_SPEF)/$*.spef INPUT_DB=$< LIBRARY=fmeq_$* OUTPUT=$@ \
	  $(LAYPNR) -log $(BUILD)/logs/8_liberty_$*.log flow/views.tcl

.PHONY: gds lef liberty netlist spef sdc views
gds: $(FINAL_GDS)
lef: $(ABSTRACT_LEF)
netlist: $(FINAL_DB) $(POWER_NETLIST)
spef: $(FINAL_SPEF)/ss_100C_1v60.spef
sdc: $(VIEW_SDCS) $(CORNER_SDCS)
liberty: $(FINAL_LIBS)
views: gds lef liberty netlist spef sdc
	@ls -1 $(FINAL_GDS) $(ABSTRACT_LEF) $(FINAL_NETLIST) $(POWER_NETLIST) $(VIEW_SDCS) $(CORNER_SDCS) \
	  $(FINAL_LIBS) $(FINAL_SPEF)/*.spef

# Read-back
# Each view is read once by the open tools that a chip team uses: the
# netlist, SPEF and SDC of every mode in sta (setup at the slow corner, hold
# at the fast one), the LEF in openroad, the Liberty in sta and the GDS in
# KLayout. Any warning or error fails the target.
READBACK := $(BUILD)/readback
READBACK_CORNERS := ss_100C_1v60 ff_n40C_1v95
READBACK_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK)/timing_$(mode)_$(corner).log))
READBACK_LOGS := $(READBACK_TIMING) $(READBACK)/lef.log $(READBACK)/liberty.log $(READBACK)/gds.log $(READBACK)/ports.log
READBACK_GATE = python3 scripts/readback_gate.py

.PHONY: views-readback views-readback-bad
views-readback: $(READBACK_LOGS)
	@grep -h "^readback" $(READBACK_LOGS)

$(READBACK)/timing_%.log: views
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	MODE=$$mode CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	  SRAM_LIB=$(SRAM_KIT_LIB) NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF)/$$corner.spef \
	  SDC=$(FINAL)/fmeq_$$mode.sdc taskset -c $(PIN_CPUS) sta -no_splash -exit scripts/readback_timing.tcl > $@.new 2>&1 \
	  || { tail $@.new; exit 1; }
	@$(READBACK_GATE) timing $@.new && mv $@.new $@

$(READBACK)/lef.log: views
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) LEF=$(ABSTRACT_LEF) DEF=$(FINAL_DEF) \
	  taskset -c $(PIN_CPUS) openroad -exit -no_splash scripts/readback_lef.tcl > $@.new 2>&1 || { tail $@.new; exit 1; }
	@$(READBACK_GATE) lef $@.new && mv $@.new $@

$(READBACK)/liberty.log: views
	@mkdir -p $(@D)
	@rm -f $@.new
	@for lib in $(FINAL_LIBS); do \
	  LIBS=$$lib WORK=$(@D) taskset -c $(PIN_CPUS) sta -no_splash -exit scripts/readback_liberty.tcl >> $@.new 2>&1 \
	    || { tail $@.new; exit 1; }; \
	done
	@$(READBACK_GATE) liberty $@.new && mv $@.new $@

$(READBACK)/gds.log: views
	@mkdir -p $(@D)
	@taskset -c $(PIN_CPUS) klayout -zz -r scripts/readback_gds.py -rd gds=$(FINAL_GDS) -rd def_file=$(FINAL_DEF) \
	  > $@.new 2>&1 || { tail $@.new; exit 1; }
	@$(READBACK_GATE) gds $@.new && mv $@.new $@

$(READBACK)/ports.log: views
	@mkdir -p $(@D)
	@python3 scripts/readback_ports.py --liberty $(FINAL)/lib/fmeq_ss_100C_1v60.lib \
	  --sdc $(FINAL)/fmeq_func.sdc > $@.new 2>&1 || { cat $@.new; exit 1; }
	@python3 scripts/readback_ports.py --mode shift --liberty $(FINAL)/lib/fmeq_shift_ss_100C_1v60.lib \
	  --sdc $(FINAL)/fmeq_shift.sdc >> $@.new 2>&1 || { cat $@.new; exit 1; }
	@$(READBACK_GATE) ports $@.new && mv $@.new $@

# The read-back must fail a constraint file with a mistyped port, a SPEF cut
# short, the router's own abstract with met5 blocked, and a clk_dsp period
# that leaves no room for the Liberty arcs.
views-readback-bad: views
	@mkdir -p $(READBACK)/bad
	@sed 's/get_ports {bb_valid}/get_ports {bb_vaild}/' $(FINAL)/fmeq_func.sdc > $(READBACK)/bad/fmeq_func.sdc
	@if MODE=func CORNER=ss_100C_1v60 CELL_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) NETLIST=$(FINAL_NETLIST) \
	    SPEF=$(FINAL_SPEF)/ss_100C_1v60.spef SDC=$(READBACK)/bad/fmeq_func.sdc \
	    taskset -c $(PIN_CPUS) sta -no_splash -exit scripts/readback_timing.tcl > $(READBACK)/bad/sdc.log 2>&1 \
	    && $(READBACK_GATE) timing $(READBACK)/bad/sdc.log > $(READBACK)/bad/sdc.gate; then \
	  echo "the read-back passed an SDC with a mistyped port"; exit 1; fi
	@head -c 20000000 $(FINAL_SPEF)/ss_100C_1v60.spef > $(READBACK)/bad/truncated.spef
	@if MODE=func CORNER=ss_100C_1v60 CELL_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) NETLIST=$(FINAL_NETLIST) \
	    SPEF=$(READBACK)/bad/truncated.spef SDC=$(FINAL)/fmeq_func.sdc \
	    taskset -c $(PIN_CPUS) sta -no_splash -exit scripts/readback_timing.tcl > $(READBACK)/bad/spef.log 2>&1 \
	    && $(READBACK_GATE) timing $(READBACK)/bad/spef.log > $(READBACK)/bad/spef.gate; then \
	  echo "the read-back passed a truncated SPEF"; exit 1; fi
	@if TECH_LEF=$(TECH_LEF) LEF=$(FINAL_LEF) DEF=$(FINAL_DEF) \
	    taskset -c $(PIN_CPUS) openroad -exit -no_splash scripts/readback_lef.tcl > $(READBACK)/bad/lef.log 2>&1 \
	    && $(READBACK_GATE) lef $(READBACK)/bad/lef.log > $(READBACK)/bad/lef.gate; then \
	  echo "the read-back passed the router's abstract with met5 blocked"; exit 1; fi
	@if python3 scripts/readback_ports.py --liberty $(FINAL)/lib/fmeq_ss_100C_1v60.lib \
	    --sdc $(FINAL)/fmeq_func.sdc --period clk_dsp=5.0 > $(READBACK)/bad/ports.log 2>&1; then \
	  echo "the port budget check passed a 5 ns clk_dsp"; exit 1; fi
	@for check in sdc spef lef; do \
	  $(READBACK_GATE) $$(test $$check = lef && echo lef || echo timing) $(READBACK)/bad/$$check.log | grep -m2 "^FAIL"; \
	done; grep -m2 "^FAIL" $(READBACK)/bad/ports.log
	@echo "the read-back failed all four bad inputs, as it must"
