# fmeq, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 13.333 [get_ports clk_dsp]
create_clock -name clk_aud -period 20.345 [get_ports clk_aud]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_aud hclk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Test logic is off, so the clock muxes pass the roots.
set_case_analysis 0 [get_ports test_mode]
# Every scan mux passes functional data.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test.
set_case_analysis 0 [get_ports scan_clk]
# The controllers' resampled scan_en is cleared by test_mode.
set_case_analysis 0 [get_pins -of_objects [get_cells {u_dsp_clock.shift_select* u_aud_clock.shift_select*}] -filter "direction == output"]

source [file join [file dirname [info script]] fmeq_common.sdc]

# Baseband input, clk_dsp
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 6.0 [get_ports {bb_data* bb_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {bb_data* bb_valid}]

# MPX output, clk_dsp
set_output_delay {*}$outside -max 5.3 [get_ports {mpx_data* mpx_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {mpx_data* mpx_valid}]

# Audio output, clk_aud
set outside [at_mean_arrival clk_aud]
set_output_delay {*}$outside -max 10.2 [get_ports {aud_data* aud_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {aud_data* aud_valid}]

# AHB-Lite, hclk at the pin
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay -clock hclk -max 11.0 $ahb_inputs
set_input_delay -clock hclk -min 0.0 $ahb_inputs
set_output_delay -clock hclk -max 9.0 $ahb_outputs
set_output_delay -clock hclk -min 0.0 $ahb_outputs

# Scan inputs
# scan_in reaches only the scan data pins, which the scan muxes ignore in
# functional operation, so it is bounded by its budget with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Crossings
# The three functional clocks are asynchronous. Each pair below meets only in
# synchronized handshakes, Gray pointers and words held stable behind them, so
# every crossing is bounded by the shorter period, measured without clock
# latency, and has no hold check.
# hclk to clk_dsp carries the dsp bridge's held request, qualified by req through its synchronizer
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
# clk_dsp to hclk carries the dsp bridge's read data, which has no reset and holds from ack until the next service, and its ack, busy and alive flags into synchronizers
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
# hclk to clk_aud carries the converter bridge's held request, qualified by req through its synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_aud]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_aud]
# clk_aud to hclk carries the converter bridge's read data, which has no reset and holds from ack until the next service, and its ack, busy and alive flags into synchronizers
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_aud] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_aud] -to [get_clocks hclk]
# clk_dsp to clk_aud carries the audio FIFO words held behind the Gray write pointer, the pointer and the running and flush flags
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_aud]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_aud]
# clk_aud to clk_dsp carries the audio FIFO's Gray read pointer and flush request
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_aud] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_aud] -to [get_clocks clk_dsp]
