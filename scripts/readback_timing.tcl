# Block timing of one mode and corner from the hand-off netlist, SPEF and SDC
set mode $::env(MODE)
set corner $::env(CORNER)

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design fmeq
read_spef $::env(SPEF)
read_sdc $::env(SDC)

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  return $pin
}

# A pin counts as held when a set_max_delay bounds its paths, when case
# analysis fixes its value or its register's or latch's clock, or when it is a scan data
# pin behind a scan enable fixed at 0. A port also counts as held when every
# unconstrained path from it ends at a register whose clock is held, or where
# case analysis cuts it off (such as a clock mux input that the mode leaves
# unselected).
proc held {pins} {
  if {![llength $pins]} {
    return 0
  }
  if {[sta::pin_sim_logic_value $pins] in {0 1}} {
    return 1
  }
  if {[$pins is_top_level_port]} {
    set open_ends 0
    foreach path [find_timing_paths -from $pins -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
      if {![$path is_unconstrained]} continue
      if {[[get_property $path endpoint] is_top_level_port]} {
        incr open_ends
        continue
      }
      set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set clock_pins [get_pins -quiet [list $cell/CLK $cell/CLK_N $cell/GATE]]
      if {![llength $clock_pins]} continue
      if {[sta::pin_sim_logic_value [lindex $clock_pins 0]] in {0 1}} continue
      incr open_ends
    }
    if {!$open_ends} {
      set constrained [find_timing_paths -from $pins -path_delay max]
      if {![llength $constrained] || [[lindex $constrained 0] is_path_delay]} {
        return 1
      }
    }
  }
  foreach side {-from -to} {
    foreach path [find_timing_paths $side $pins -path_delay max] {
      if {[$path is_path_delay]} {
        return 1
      }
    }
  }
  if {[$pins is_top_level_port]} {
    return 0
  }
  set cell [get_full_name [get_cells -of_objects $pins]]
  foreach clock_name {CLK CLK_N GATE_N} {
    set clock_pin [get_pins -quiet $cell/$clock_name]
    if {[llength $clock_pin] && [sta::pin_sim_logic_value $clock_pin] in {0 1}} {
      return 1
    }
  }
  set enable [get_pins -quiet $cell/SCE]
  expr {[string match */SCD [get_full_name $pins]] && [llength $enable] && [sta::pin_sim_logic_value $enable] eq "0"}
}

# Parasitics
# Drivers without a wire in the SPEF are fine where their net has no load
# (unused SRAM and adder outputs) or holds a constant (tie cells).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_drivers 0
foreach line [split $annotation \n] {
  if {[regexp {^Found} $line]} {
    puts $line
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [find_pin $name]
  if {![llength $pin]} {
    puts "unparsed annotation line: $line"
    incr bare_drivers
    continue
  }
  set net [$pin net]
  set loads [expr {$net ne "NULL" ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    puts "driver without parasitics: $name"
    incr bare_drivers
  }
}

# Constraints
with_output_to_variable setup_report { check_setup -verbose }
set listing 0
set open_items 0
foreach line [split $setup_report \n] {
  if {$mode eq "capture" && [regexp {^Warning: There are \d+ register/latch pins with multiple clocks} $line]} {
    # Capture mode defines scan_clk beside the functional roots, and both
    # reach the functional registers through the clock controllers. The
    # project's own capture constraints give the same list.
    puts "check_setup: [string range $line 9 end]"
    set listing 2
  } elseif {$listing == 2 && [string match "  *" $line]} {
    continue
  } elseif {[regexp {^Warning: There are \d+ (input ports missing set_input_delay|unclocked register/latch pins|unconstrained endpoints|output ports missing set_output_delay)} $line]} {
    puts "check_setup: [string range $line 9 end]"
    set listing 1
  } elseif {$listing && [string match "  *" $line]} {
    set name [string trim $line]
    if {![held [find_pin $name]]} {
      puts "open item: $name"
      incr open_items
    }
  } elseif {[string trim $line] ne ""} {
    puts $line
    set listing 0
  }
}

report_clock_properties
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 3

# Summary lines for the gate
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "readback open items $open_items drivers without parasitics $bare_drivers"
puts [format "readback timing mode %s corner %s setup %.4f hold %.4f clocks %d" \
  $mode $corner $setup $hold [llength [all_clocks]]]
