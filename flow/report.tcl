# Timing and supply reports of one mode on a saved stage
source flow/settings.tcl
set mode $::env(MODE)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(INPUT_DB)

# A routed stage has its trees, so its clocks are propagated and the port
# budgets count from their mean arrival.
set routed [info exists ::env(SPEF_SLOW)]
if {$routed} {
  set ::clock_tree_built 1
}
if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $constraints($mode)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# Parasitics
# A routed stage is timed on its extracted SPEF files, a placed one on
# estimates.
if {$routed} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
}

# Constraints
# check_setup also lists endpoints bounded only by a set_max_delay from an
# asynchronous input, registers and latches whose clock this mode holds at a
# constant (the derivative's fast clk_dsp root has a latch on GATE_N, and shift
# mode holds clk_dsp at 0) and scan data pins behind a scan enable held at 0. None of these is an
# unconstrained endpoint, so they are left out of the gate.
proc held_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  foreach path [find_timing_paths -to $pins -path_delay max] {
    if {[$path is_path_delay]} {
      return 1
    }
  }
  set inst [get_cells -of_objects $pins]
  foreach clock_name {CLK CLK_N GATE_N} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$clock_name]
    if {[llength $clock_pin] && [sta::pin_sim_logic_value $clock_pin] in {0 1}} {
      return 1
    }
  }
  set enable [get_pins -quiet [get_full_name $inst]/SCE]
  expr {[string match */SCD $name] && [llength $enable] && [sta::pin_sim_logic_value $enable] eq "0"}
}

check_setup -verbose
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set listing 0
set unconstrained 0
foreach line [split $setup_report "\n"] {
  if {[string match "*unconstrained endpoints*" $line]} {
    set listing 1
  } elseif {$listing && [string match "  *" $line]} {
    if {![held_endpoint [string trim $line]]} {
      puts "unconstrained endpoint: [string trim $line]"
      incr unconstrained
    }
  } else {
    set listing 0
  }
}
puts "summary $mode unconstrained endpoints $unconstrained"

# Setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 3
set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
  set slack [get_property $path slack]
  lappend worst $slack
  puts "summary $mode setup slow group [$path path_group_name] wns [format %.3f $slack]"
}
puts "summary $mode setup slow wns [format %.3f [tcl::mathfunc::min {*}$worst]] tns [format %.3f [total_negative_slack -max]]"

# Hold at both corners
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    puts "summary $mode hold $corner group [$path path_group_name] wns [format %.3f [get_property $path slack]]"
  }
}

# Design rules
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Supplies and congestion
if {$mode eq "func"} {
  check_power_grid -net VDD
  check_power_grid -net VSS
  if {!$routed} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
    global_route -allow_congestion -verbose
  }
}

# Static IR drop
# The grid is fed only at the ends of the met5 straps. Activity is a flat 10%
# until the workload's activity is read, so the figure is an estimate.
if {$mode eq "func"} {
  set_power_activity -input -activity 0.1
  set_power_activity -global -activity 0.1
  report_power -corner slow
  set feed_channel [open $::env(SUPPLY_FEEDS)]
  set feeds [read $feed_channel]
  close $feed_channel
  foreach net_name {VDD VSS} {
    set sources "$::env(REPORTS)/sources_$net_name.csv"
    set channel [open $sources w]
    foreach {net x y} $feeds {
      if {$net eq $net_name} {
        puts $channel "$x,$y,$met5_width,[expr {$net_name eq "VDD" ? 1.60 : 0.0}]"
      }
    }
    close $channel
    analyze_power_grid -net $net_name -corner slow -vsrc $sources
  }
}
