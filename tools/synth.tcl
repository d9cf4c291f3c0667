# fmeq synthesis in gatesyn
set output $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries
# The SRAM view is read last because the first Liberty sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)

# Registers
# Registers keep their source names and values, and equal registers of
# different lanes stay apart because the lane sums and the error fan-out need
# one copy at each end of the macro field.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates on register banks
# The bank gates are written in the RTL. Inferred gates would stack behind
# them, and the test-mode reset bypass keeps synthesis from taking the
# enables of most banks anyway (runs/gating_1_cause.rst).
set_clock_gating -not_behind_gates -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits $::env(CLOCK_GATE_MIN_BITS)

# A derivative's defines (LANES, the scan chain count)
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top fmeq {*}$defines {*}$::env(RTL_FILES)
link_design fmeq

read_sdc -read_dir /opt/signoff -read_dir $::env(CONSTRAINTS_DIR) $::env(SYNTH_SDC)

# The root gates and muxes of the clock controllers are instantiated cells.
# With FMEQ_FAST_DSP_ROOT (fmeq_l3) the clk_dsp root is a latch and three
# NAND gates at fixed sizes, the latch standing outside the dont-use rule on
# latch cells, and both controllers' roots sit in generate blocks.
if {[lsearch -glob $defines FMEQ_FAST_DSP_ROOT=*] >= 0} {
  set root_cells {u_dsp_clock.g_fast_root.u_root.u_latch u_dsp_clock.g_fast_root.u_root.u_clock_nand
    u_dsp_clock.g_fast_root.u_root.u_scan_nand u_dsp_clock.g_fast_root.u_root.u_out_nand
    u_aud_clock.g_root.u_gate.u_cell u_aud_clock.g_root.u_mux.u_cell u_host_clock.u_cell}
} else {
  set root_cells {u_dsp_clock.u_gate.u_cell u_dsp_clock.u_mux.u_cell u_aud_clock.u_gate.u_cell
    u_aud_clock.u_mux.u_cell u_host_clock.u_cell}
}
set_dont_touch [get_cells -hierarchical $root_cells]

synthesize -stages $output/stages
write_hints $output/hints
write_netlist -flat $output/fmeq.v
write_register_record -flat $output/registers.tsv

# Reports
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_checks -path_count 20 > $output/paths.txt
report_design_area > $output/area.txt
