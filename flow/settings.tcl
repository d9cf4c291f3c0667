# fmeq layout settings, by stage

# Setup
set design fmeq
set site unithd
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set constraints(func) constraints/fmeq_func.sdc
set constraints(shift) constraints/fmeq_shift.sdc
set constraints(capture) constraints/fmeq_capture.sdc

# Floorplan
set core_utilization 0.46
set core_aspect 1.3
set die_margin 10.0
# Core asked of initialize_floorplan at the RTL freeze, from the two figures
# above. The floorplan document derives it.
set frozen_core {2369.0 1822.4}
# Macros keep macro_edge_margin to the north and south core edges, whose
# strips hold rows, and macro_side_margin to the west and east ones. A side
# margin holds the halo and at least one tap distance of rows, since shorter
# row stubs beside a macro get no tap.
set macro_edge_margin 40.0
set macro_side_margin 40.0
set macro_channel 60.0
# Gaps between neighbouring macros narrower than this get a soft blockage
set channel_block_limit 120.0
set macro_halo 15.0
set tap_distance 14

# Macro plan: wrapper pattern, column, row and orientation. Columns 0 and 1
# are the western pair, 2 and 3 the eastern one. Every unit reads its
# macros through port 1, whose data pins (dout1) line the top edge in R0,
# so southern macros stay R0 and northern ones are mirrored (MX) to face
# the band. With one lane the south-west slots stay empty.
set macro_plan {
  {u_equalizer.*0*history*}     0 north MX
  {u_equalizer.*0*weight*}      1 north MX
  {u_equalizer.*1*history*}     0 south R0
  {u_equalizer.*1*weight*}      1 south R0
  {u_decimator.*history*}       2 north MX
  {u_decimator.*coefficient*}   3 north MX
  {u_converter.*history*}       2 south R0
  {u_converter.*coefficient*}   3 south R0
}

# Routing layers
# Global routing keeps part of met1 and met2 back for pin access, which
# shortens detailed routing. There is room, since a route of the placed
# design used 13% of the tracks.
set signal_layers met1-met4
set supply_layer met5
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 108.8
set met5_width 3.2
set met5_pitch 27.2

# Scan
# The chain count is the RTL's SCAN_CHAINS, which fixes the scan ports. A
# derivative sets it by define, else the package's default holds.
set scan_chains ""
if {[info exists ::env(RTL_DEFINES)]} {
  regexp {FMEQ_SCAN_CHAINS=(\d+)} $::env(RTL_DEFINES) -> scan_chains
}
if {$scan_chains eq ""} {
  set package_file [lsearch -inline -glob $::env(RTL_FILES) *fmeq_pkg.sv]
  set package_channel [open $package_file]
  regexp {SCAN_CHAINS\s*=\s*(\d+)} [read $package_channel] -> scan_chains
  close $package_channel
}
set scan_domains {clk_dsp clk_aud hclk}
set scan_balance 0.10

# Placement
set placement_density 0.60

# Spare cells
# One group of gates every spare_pitch over the standard-cell area, for fixes
# in metal alone. Flops are left out, since a spare flop with a tied clock is
# an unconstrained endpoint.
set spare_pitch 150.0
set spare_clearance 20.0
set spare_tie sky130_fd_sc_hd__conb_1
set spare_cells {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_4}
# Register pages whose read-data registers get groups of their own, on this
# finer pitch over their box and the margin round it
set spare_pages {}
set spare_page_pitch 50.0
set spare_page_margin 75.0

# Metal-only change
# REVISION reads release 1.2 and the metal revision below. Each metal
# revision bit takes the low or high output of its spare group's tie cell.
set revision_major 1
set revision_minor 2
set metal_revision 0
set metal_revision_lsb 16
# A spare lies no farther from the cell that drives it than this many um,
# Manhattan, for each unit of that cell's drive size. At the slow corner a
# buf_1 reached 0.81 ns of slew over 202 um of wire and 0.73 ns over 144 um.
set eco_reach 140.0
set eco_select_fanout 3

# Clock trees
set scan_clock_buffer sky130_fd_sc_hd__clkbuf_8
set strong_clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set root_mux_cell sky130_fd_sc_hd__mux2_8
set root_muxes {u_dsp_clock.u_mux.u_cell u_aud_clock.u_mux.u_cell u_host_clock.u_cell}
set fast_root_cells {}
# A copy of a bank gate drives at most this many registers, within this
# span (width plus height, um)
set gate_fanout 8
set gate_span 50.0
# Slew at the slow corner is about 1.5 times that at typical, so the 150 ps
# clock-pin limit at typical is held as 220 ps at the slow corner.
set clock_slew_limit 0.22

# The shift_select flops are brought within this of scan_clk's mean arrival,
# well inside the 1.5 ns that port budgets allow.
set resample_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set resample_tolerance 0.5
set resample_rounds 8

# Insertion window of each clock at the slow corner: earliest, latest, skew
# Each sink keeps the margin to the window after routing. The guard covers
# the move from global-route to extracted parasitics, which was 27 to 34 ps
# on the trees of run R2.
set insertion_window {clk_dsp {2.6 3.2 0.6} clk_aud {0.0 3.5 0.7}}
set insertion_margin 0.1
set insertion_guard 0.05
set floor_buffer sky130_fd_sc_hd__clkbuf_8
set floor_small_buffer sky130_fd_sc_hd__clkbuf_2
set floor_rounds 3

# A branch this far from the mean of its domain's flops is brought closer,
# one stage a round. An early branch gets the cell of this list whose delay
# at the slow corner (Liberty, 0.08 ns input slew, 4 fF) lies nearest to its
# lead. One delay cell for every lead had put branches 0.1 ns ahead 0.35 ns
# behind, and the next round took it out again.
set branch_delay_cells {sky130_fd_sc_hd__clkbuf_2 0.19 sky130_fd_sc_hd__clkdlybuf4s15_1 0.35
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.48}
set branch_tolerance 0.1
set branch_rounds 6

# The hclk tree's mean is brought within this of clk_dsp's
set host_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set host_lag 0.3

# Repair
# Design repair keeps a tenth of each slew and load limit in hand, since
# extraction read slews up to 2% over the estimate of the global route.
set setup_margin 0.1
set hold_margin 0.1
set slew_margin 10
set cap_margin 10
# The SDC's design-wide slew limit, which the ECO stage counts misses against
set design_slew_limit 0.75
# scan_en's own port buffer
set port_buffer_cell sky130_fd_sc_hd__buf_4

# Routing
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set filler_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction
# Each corner takes the kit's rules of its own interconnect corner.
set extraction_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Engineering changes
set eco_setup_target 0.0
set eco_hold_target 0.02
# Rounds of edits, each extracted and timed again
set eco_rounds 3
# Nets of this length (um) and more are held to the slew limit less this
# share (percent), since sign-off's extraction reads some of them well above
# ours
set eco_long_net 400
set eco_long_net_margin 15
# Where a new cell finds no room among the held ones, the held cells this
# near (um) to every new cell are set free
set eco_free_radius 20.0
# With eco_pad_floor, clock sinks on the extracted route that lie less than
# eco_floor_guard (ns) above the window's floor plus its margin get a buffer
# ahead of them
set eco_pad_floor 0
set eco_floor_guard 0.02

# Derivative
# A derivative's own file changes what differs from fmeq and is read last.
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne "fmeq"} {
  source flow/$::env(VARIANT).tcl
}
