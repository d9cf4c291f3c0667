# Settings shared by the three modes of fmeq

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell of the
# library can drive. The flow reads a copy without that limit, and this design
# limit stands in for it on every pin, the SRAM inputs included.
set_max_transition 0.75 [current_design]

# Reset inputs
# rst_dsp_n and rst_aud_n are asynchronous. They reach only their two-stage
# synchronizers in func mode and the domain through the bypass mux in test
# mode, so they are bounded by one clk_dsp period and not checked for hold.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_aud_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_aud_n}]

# Static test inputs
# test_occ_sel only changes between patterns, while both roots are gated, so it
# is bounded like an asynchronous input.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports test_occ_sel*]
set_false_path -hold -from [get_ports test_occ_sel*]
