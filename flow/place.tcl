# Placement with scan stitching and repair
source flow/setup.tcl
source flow/fast_root.tcl

# Fast clock root
# The root's cells stand below the clock pins and are held there and at
# their sizes from here on. Placed by their nets, they landed 1,000 um from
# the pins, behind two of the tree builder's inverters, and the builder moves
# gates of the clock network that are free to move.
if {[llength $fast_root_cells]} {
  fast_root_below_pin $fast_root_port $fast_root_prefix $fast_root_cells FIRM
  set_dont_touch [get_cells [lmap {name master} $fast_root_cells {string cat $fast_root_prefix . $name}]]
}

# Global placement
# The placer keeps the netlist as it is. Its own buffering added about 3,900
# cells for no gain in slack over the repair below.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

# Scan chains
source flow/scan_stitch.tcl

# Port buffers
# Every port that switches meets a buffer of its own, so that the block's
# pins see one known load and drive. The functional constraints hold
# test_mode, which would leave it and the gated scan outputs without one.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
read_sdc $constraints(func)

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Detailed placement
# The fast root's cells are legalized with the rest and then held.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
fast_root_status PLACED
detailed_placement
fast_root_status FIRM
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Timing repair and legalization leave slew and load misses behind, on the
# SRAM pins among others, so design repair runs once more.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [list $tap_master] $::env(OUTPUT_NETLIST)

# Netlist for the equivalence check
# The reference has no scan outputs, so a copy is written without them.
foreach term [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells [list $tap_master] $::env(OUTPUT_EQUIVALENCE_NETLIST)
