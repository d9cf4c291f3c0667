# Final database, DEF, netlist, constraints and abstract
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $constraints(func)
set_propagated_clock [all_clocks]

check_placement -verbose
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Netlist without taps and fillers
set physical_cells [list $tap_master {*}$filler_masters]
write_verilog -remove_cells $physical_cells $::env(OUTPUT_NETLIST)

write_sdc $::env(OUTPUT_SDC)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
