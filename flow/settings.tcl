# fmeq layout settings, by stage

# Setup
set design fmeq
set site unithd
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set constraints(func) constraints/fmeq_func.sdc
set constraints(shift) constraints/fmeq_shift.sdc
set constraints(capture) constraints/fmeq_capture.sdc

# Floorplan
set core_utilization 0.46
set core_aspect 1.3
set die_margin 10.0
set macro_edge_margin 40.0
set macro_channel 60.0
set macro_halo 15.0
set tap_distance 14

# Routing layers
set signal_layers met1-met4
set supply_layer met5

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 108.8
set met5_width 3.2
set met5_pitch 27.2

# Scan
# The chain count is the RTL's SCAN_CHAINS, which fixes the scan ports.
set package_file [lsearch -inline -glob $::env(RTL_FILES) *fmeq_pkg.sv]
set package_channel [open $package_file]
regexp {SCAN_CHAINS\s*=\s*(\d+)} [read $package_channel] -> scan_chains
close $package_channel
set scan_domains {clk_dsp clk_aud hclk}
set scan_balance 0.10

# Placement
set placement_density 0.60
