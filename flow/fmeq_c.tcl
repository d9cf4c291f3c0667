# fmeq_c layout settings, where they differ from fmeq's
#
# The same netlist as fmeq in an outline of at most 85% of fmeq's die. The
# floorplan document derives every figure below.

# Floorplan
# The asked core and 10 um each side give a die of 2201.78 x 1698.24 um,
# 3,739,150 um2, under the specification's 3,741,000 um2, at W = 1.3 H; the
# rows then snap to 616 of 4,742 sites. The utilization is what this outline
# gives the scan-inserted netlist with taps, not fmeq's 46%.
set frozen_core {2181.78 1678.24}
set core_utilization 0.534
set die_area_max 3741000

# Macros keep 40 um to the north and south edges, whose strips hold rows,
# and at least 29 um to the west and east ones: the 15 um halo and 14 um of
# rows, which get taps. Snapped to sites, 29.5 um gives 29.9 um on both sides
# (29.0 gave 28.95 um at the east edge and 13.8 um row stubs).
set macro_side_margin 29.5

# Pair channels of 45 um leave centre gaps of about 111 um. The floorplan
# trials set MACRO_CHANNEL to place fmeq's 60 um split as well, whose clock
# trial missed the window (runs/fmeq_c_1_floorplan.rst).
set macro_channel 45.0
if {[info exists ::env(MACRO_CHANNEL)] && $::env(MACRO_CHANNEL) ne ""} { set macro_channel $::env(MACRO_CHANNEL) }
# The centre gaps carry the pins' and the far macros' wires, so they get a
# soft blockage as the pair channels do.
set channel_block_limit 130.0

# Spare cells
# Both register pages get groups of their own, as in fmeq_l3, whose first
# metal-only change drew long nets to the clk_dsp page's read muxes.
set spare_pages {u_dsp_registers u_aud_registers}

# Bank gate copies of six registers
# At eight, the latest clk_dsp sinks sat behind copies driving eight
# registers, whose stage took 0.53 ns at ss against 0.37 ns for one, and no
# option set kept the routed tree under the 3.2 ns ceiling (3.216 ns). With
# six, the tree stage's best set gave 2.808 to 3.038 ns.
set gate_fanout 6
