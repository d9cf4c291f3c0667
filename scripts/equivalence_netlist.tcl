# Copy of a netlist for the equivalence check: the reference has no scan
# outputs, and the physical cells have no function
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(NETLIST)
  link_design fmeq
}
foreach term [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
