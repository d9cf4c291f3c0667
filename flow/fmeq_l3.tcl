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
