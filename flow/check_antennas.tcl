# Antenna check of the final DEF in a plain session, as sign-off reads it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(INPUT_DEF)
check_antennas -report_file $::env(REPORT)
