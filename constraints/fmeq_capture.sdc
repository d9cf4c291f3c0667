# fmeq, at-speed capture mode
source /opt/signoff/sdc.tcl

# Clocks
# clk_dsp and clk_aud reach their domains through the controller gates, which
# pass two pulses a pattern. hclk logic captures on scan_clk.
create_clock -name clk_dsp -period 13.333 [get_ports clk_dsp]
create_clock -name clk_aud -period 20.345 [get_ports clk_aud]
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_aud scan_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Test logic is on for the whole pattern.
set_case_analysis 1 [get_ports test_mode]
# Every scan mux passes functional data.
set_case_analysis 0 [get_ports scan_en]
# The resampled scan_en stays low through the capture window, so the
# controller muxes pass the gated roots.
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

# AHB-Lite
# Capture patterns hold the bus inputs and do not strobe the bus outputs,
# because hclk logic captures on scan_clk. They are bounded by the scan budget
# with no hold check.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_max_delay 20.0 -ignore_clock_latency -from $ahb_inputs
set_false_path -hold -from $ahb_inputs
set_max_delay 20.0 -ignore_clock_latency -to $ahb_outputs
set_false_path -hold -to $ahb_outputs

# Scan ports
# Chains are loaded and unloaded in shift mode only, so capture bounds the
# scan ports by their budget with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings
# Each capture pattern pulses one domain only, so paths between domains are
# never captured at speed. They keep the functional bound, without clock
# latency, and no hold check.
# scan_clk to clk_dsp carries the dsp bridge's held request, whose hclk half runs on scan_clk
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_dsp]
# clk_dsp to scan_clk carries the dsp bridge's read data, which has no reset and holds from ack until the next service, and its ack, busy and alive flags
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks scan_clk]
# scan_clk to clk_aud carries the converter bridge's held request
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_aud]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_aud]
# clk_aud to scan_clk carries the converter bridge's read data, which has no reset and holds from ack until the next service, and its ack, busy and alive flags
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_aud] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_aud] -to [get_clocks scan_clk]
# clk_dsp to clk_aud carries the audio FIFO words held behind the Gray write pointer, the pointer and the running and flush flags
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_aud]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_aud]
# clk_aud to clk_dsp carries the audio FIFO's Gray read pointer and flush request
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_aud] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_aud] -to [get_clocks clk_dsp]
