# Slew, driver, load and wire of the clock net that drives one pin, at one
# corner in one mode, on a saved stage with its SPEF
#
# TRACE_PIN names the pin. The script prints the net's driver cell and its
# input slew, every load pin with its place, its Manhattan distance from the
# driver and its slew, the net's wire length by layer and its capacitance.
source scripts/corner_session.tcl
read_spef $::env(SPEF)

set pin [get_pins $::env(TRACE_PIN)]
if {$pin eq ""} {
  error "trace: no pin $::env(TRACE_PIN)"
}
set net [get_nets -of_objects $pin]
set db_net [sta::sta_to_db_net $net]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return {0 0}
  }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

set driver ""
foreach iterm [$db_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq ""} {
  error "trace: net [get_full_name $net] has no driver"
}
set driver_inst [$driver getInst]
set driver_place [place_of $driver]
set driver_input ""
foreach iterm [$driver_inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set driver_input [get_pins [$driver_inst getName]/[[$iterm getMTerm] getName]]
  }
}
puts [format "trace net %s, driver %s (%s) at (%.1f, %.1f)" [get_full_name $net] [$driver_inst getName] \
  [[$driver_inst getMaster] getName] {*}$driver_place]
if {$driver_input ne ""} {
  puts [format "trace driver input %s slew %.1f ps" [get_full_name $driver_input] \
    [expr {1e3 * [get_property $driver_input slew_max]}]]
}
set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
puts [format "trace driver output slew %.1f ps" [expr {1e3 * [get_property $driver_pin slew_max]}]]

set loads {}
foreach iterm [$db_net getITerms] {
  if {$iterm eq $driver} continue
  set place [place_of $iterm]
  set name [$iterm getInst]
  set sta_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lappend loads [list [expr {abs([lindex $place 0] - [lindex $driver_place 0]) + abs([lindex $place 1] - [lindex $driver_place 1])}] \
    [get_full_name $sta_pin] [[[$iterm getInst] getMaster] getName] {*}$place \
    [expr {1e3 * [get_property $sta_pin slew_max]}]]
}
foreach load [lsort -real -index 0 $loads] {
  puts [format "trace load %s (%s) at (%.1f, %.1f), %.1f um from the driver, slew %.1f ps" \
    [lindex $load 1] [lindex $load 2] [lindex $load 3] [lindex $load 4] [lindex $load 0] [lindex $load 5]]
}
puts "trace loads [llength $loads]"

# Wire length by layer, from the routed wire's segments
set lengths [dict create]
set wire [$db_net getWire]
if {$wire ne "NULL"} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
set total 0
dict for {layer length} $lengths {
  puts [format "trace wire %s %.1f um" $layer [expr {$length / $dbu}]]
  incr total $length
}
puts [format "trace wire total %.1f um, non-default rule %s" [expr {$total / $dbu}] \
  [expr {[$db_net getNonDefaultRule] eq "NULL" ? "none" : [[$db_net getNonDefaultRule] getName]}]]
puts [format "trace net capacitance %s (the tool's unit)" [get_property $net capacitance]]
