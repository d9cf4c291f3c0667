# FM equalizer and stereo decoder: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 40000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM taken as 3 mW at its clock
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks, with any clock generated from them
[[timing.clock]]
name = ["clk_dsp*"]
modes = ["func", "capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_aud*"]
modes = ["func", "capture"]
period_ns = 20.345
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["hclk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Baseband input, west edge
[[timing.port]]
name = ["bb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
against = "mean"

# Multiplex output, east edge
[[timing.port]]
name = ["mpx_*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.3]
against = "mean"

# Audio output, east edge
[[timing.port]]
name = ["aud_*"]
modes = ["func", "capture"]
output_ns = [0.0, 10.2]
against = "mean"

# AHB-Lite, north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 9.0]
against = "pin"

# Scan, south edge
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput
[[goal]]
figure = "bench_pair_cycles"
max = 80

[[goal]]
figure = "bench_audio_cycles_min"
min = 1024

[[goal]]
figure = "bench_audio_cycles_max"
max = 1024

# Outline, frozen with the RTL: 46% starting utilization at W = 1.3 H
[[goal]]
figure = "die_area_um2"
max = 4401500
