# Global and detailed routing, antenna repair and filler cells
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $constraints(func)

# scan_en and test_mode are left free, so that the shift paths get hold
# repair and the nets that test_mode fans out to get slew repair. Every mode
# holds test_mode, and design repair leaves held nets alone.
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global route
source flow/route_layers.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# Antennas
# The margin keeps the ratio clear of the limit after detailed routing moves
# the wires, since each later repair costs another detailed route.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin

# Filler cells
# Fillers go in before detailed routing, so that the router sees their
# rails. Decap cells added after routing can break spacing to wires. The
# tie cells' padding is dropped first, because a filler beside a tie cell
# breaks no rule and the padding check would fail the gaps it fills.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $filler_masters
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
