# Clock arrival at every sink of one mode at one corner
source scripts/corner_session.tcl

# Parasitics
# A SPEF of the corner is read where one is given, else the global route of
# this session stands in for extraction.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_routing_layers -signal $signal_layers -clock $signal_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Sinks
# Controller registers are those of the two root controllers, which run on
# the ungated root. Their scan_clk resampling flops are sinks of scan_clk.
proc sink_group {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {$master eq $::sram_master} {
    return sram
  }
  if {[regexp {^u_(dsp|aud)_clock\.} [get_full_name $inst]]} {
    return controller
  }
  return flops
}

set sinks [all_registers -clock_pins]
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  foreach port {clk0 clk1} {
    lappend sinks [get_pins [get_full_name $sram]/$port]
  }
}

# A falling-edge flop's arrival counts from its clock's falling edge, at half
# the period in every mode
proc arrivals {pin} {
  if {[string match */CLK_N [get_full_name $pin]]} {
    set edge [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    return [list [expr {[get_property $pin arrival_max_fall] - $edge}] [expr {[get_property $pin arrival_min_fall] - $edge}]]
  }
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Derated figures first, then plain ones
set table [dict create]
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  dict set table [get_full_name $pin] [list [get_name [lindex $clocks 0]] [sink_group $pin] {*}[arrivals $pin]]
}
unset_timing_derate
set output [open $::env(OUTPUT) w]
puts $output "mode\tcorner\tclock\tgroup\tpin\tplain\tderated_late\tderated_early"
dict for {name entry} $table {
  lassign $entry clock group late early
  lassign [arrivals [get_pins $name]] plain
  puts $output [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $mode $corner $clock $group $name $plain $late $early]
}
close $output
puts "[dict size $table] sinks written to $::env(OUTPUT)"
