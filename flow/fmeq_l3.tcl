# fmeq_l3 layout settings, where they differ from fmeq's

# Floorplan
# Core of the derivative's RTL freeze, as 46% at W = 1.3 H gave it on its
# first pass. The floorplan document derives it.
set frozen_core {2637.64 2029.12}

# Lane 2's pair sits in the middle band of the western half, either side by
# side in its middle (middle) or stacked against the west edge (west), each
# macro's read port (dout1) facing the strip beside it. The floorplan
# candidates of the make include set LANE2_PLACEMENT to place both. The
# stacked pair is kept because its clk_dsp tree came 0.17 ns earlier at the
# latest sink in the clock-tree trial, where the window is tightest
# (runs/l3_2_clock.rst).
set lane2_placement west
if {[info exists ::env(LANE2_PLACEMENT)] && $::env(LANE2_PLACEMENT) ne ""} {
  set lane2_placement $::env(LANE2_PLACEMENT)
}
set lane2_plan(middle) {
  {u_equalizer.*2*history*}     0 middle R0
  {u_equalizer.*2*weight*}      1 middle R0
}
set lane2_plan(west) {
  {u_equalizer.*2*history*}     0 upper R0
  {u_equalizer.*2*weight*}      0 lower MX
}
set macro_plan [concat $macro_plan $lane2_plan($lane2_placement)]

# Spare cells
# fmeq's first metal-only change drew nets of 450 um and more to the clk_dsp
# page's read muxes from groups 100 to 190 um away, so both register pages
# get groups of their own.
set spare_pages {u_dsp_registers u_aud_registers}

# Clock roots
# The clk_dsp root is a latch and three NAND gates at fixed sizes, and the
# clk_aud root's gate and mux sit in a generate block.
set root_muxes {u_aud_clock.g_root.u_mux.u_cell u_host_clock.u_cell}
set fast_root_prefix u_dsp_clock.g_fast_root.u_root
set fast_root_port clk_dsp
set fast_root_cells {u_latch sky130_fd_sc_hd__dlxtn_2 u_clock_nand sky130_fd_sc_hd__nand2_4
  u_scan_nand sky130_fd_sc_hd__nand2_2 u_out_nand sky130_fd_sc_hd__nand2_8}
# The latch closes on the clock net of the register that launches its
# enable, so that the enable changes only once the latch has closed.
set fast_root_enable_register u_dsp_clock.window*

# Insertion floor on the routed tree
# The routed clk_dsp sinks came up to 0.09 ns earlier than the tree stage's
# global-route figures (2.674 ns for the earliest, under the kept floor of
# 2.7 ns), so the ECO stage pads the early leaves on its extraction.
set eco_pad_floor 1
