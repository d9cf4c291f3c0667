# fmeq, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Every register shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en switches within its budget, so the constant goes on the controllers'
# resampled copy of it, which selects scan_clk at the root muxes.
set_case_analysis 1 [get_pins -of_objects [get_cells {u_dsp_clock.shift_select* u_aud_clock.shift_select*}] -filter "direction == output"]
# With the muxes on scan_clk the roots clock only the controllers' idle
# registers, so their edges are left out of shift timing.
set_case_analysis 0 [get_ports {clk_dsp clk_aud}]

source [file join [file dirname [info script]] fmeq_common.sdc]

# Scan ports, scan_clk at the pin
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock scan_clk -max 20.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_output_delay -clock scan_clk -max 20.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while it shifts, so they are bounded by the scan budget with no hold check.
set functional_inputs [get_ports {bb_* hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set functional_outputs [get_ports {mpx_* aud_* hreadyout hresp hrdata*}]
set_max_delay 20.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 20.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Crossings
# Every register shifts on scan_clk, so shift mode has no path between clocks.
# The reset inputs keep their bound from the shared settings.
