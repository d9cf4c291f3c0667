# Settings of a two-macro floorplan whose southern macro faces away from the logic
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set core_utilization 0.29
set core_aspect 1.3
set macro_edge_margin 40.0
set macro_channel 60.0
set macro_halo 15.0
set signal_layers met1-met4
set supply_layer met5
set scan_chains 2
set scan_balance 0.10
