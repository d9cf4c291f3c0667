# Timing view of the routed block at one corner
source flow/settings.tcl
set corner $::env(CORNER)

define_corners $corner
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)

# The view's constraints carry no driving cell, since the port's driver
# would be counted into every arc of the view.
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)
write_timing_model -library_name fmeq_$corner $::env(OUTPUT)
