# Functional clocks with a misspelled controller name and no port delays
create_clock -name clk_dsp -period 13.333 [get_ports clk_dsp]
create_clock -name clk_aud -period 20.345 [get_ports clk_aud]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins -of_objects [get_cells {u_dsp_clk.shift_select*}] -filter "direction == output"]
