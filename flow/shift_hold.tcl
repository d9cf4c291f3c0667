# Hold repair in shift mode, on the built trees
# The functional constraints hold scan_in and scan_en off, so their paths
# into the chains get no hold repair there. At the pin with no minimum delay,
# they arrive a whole clock insertion ahead of the flops that capture them.
set flow_mode shift
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/route_layers.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min

# Resampling flops
# The two shift_select flops take scan_clk from its port through one buffer,
# some 3 ns ahead of the registers behind the root muxes, and scan_en is a
# port of theirs. Port budgets count from the mean clock arrival, so they get
# delay cells, one a round, until they lie within resample_tolerance of it.
set falling_edge [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
set delay_count 0
for {set round 0} {$round < $resample_rounds} {incr round} {
  set total 0.0
  set count 0
  set resample_pins {}
  foreach pin [all_registers -clock [get_clocks scan_clk] -clock_pins] {
    if {[string match */CLK_N [get_full_name $pin]]} {
      lappend resample_pins $pin
    } else {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set target [expr {$total / $count}]
  set changed 0
  foreach pin $resample_pins {
    set lead [expr {$target - ([get_property $pin arrival_max_fall] - $falling_edge)}]
    if {$lead > $resample_tolerance} {
      insert_buffer -buffer_cell $resample_delay_cell -load_pins $pin \
        -buffer_name resample_delay_$delay_count -net_name resample_delay_$delay_count
      incr delay_count
      set changed 1
      puts [format "resampling flop %s: %.3f ns ahead of the mean, one delay cell" [get_full_name $pin] $lead]
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# The scan_en port net is kept from placement, where the placer would take
# out buffers put in by hand. Here its slew needs repair.
unset_dont_touch [get_nets scan_en]

# The port gets a buffer of its own ahead of the resampling flops and the
# scan_en tree, since sign-off wants one at every switching port and hold
# repair may leave a flop on the port net.
insert_buffer -buffer_cell $port_buffer_cell -net scan_en \
  -buffer_name scan_en_port_buffer -net_name scan_en_port
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
write_db $::env(OUTPUT_DB)
