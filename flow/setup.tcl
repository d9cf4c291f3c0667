# Libraries, design and constraints for every stage
source flow/settings.tcl

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(NETLIST)
  link_design $design
}

# The constraints of the functional mode, unless a script sets flow_mode
if {![info exists flow_mode]} {
  set flow_mode func
}
read_sdc $constraints($flow_mode)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
