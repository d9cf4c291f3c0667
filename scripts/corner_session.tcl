# One mode at one corner on a saved stage, with its trees built
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

define_corners $corner
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $constraints($mode)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
