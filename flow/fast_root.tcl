# The derivative's fast clock root in the layout
# Moves a clock pin onto the clock net of the register that matches pattern,
# so that every later change to that branch moves both
proc join_clock_net {pin_name pattern} {
  set block [ord::get_db_block]
  set register [get_cells $pattern]
  if {[llength $register] != 1} {
    error "join_clock_net: $pattern matches [llength $register] cells"
  }
  set net [[$block findITerm "[get_full_name $register]/CLK"] getNet]
  set iterm [$block findITerm $pin_name]
  if {[$iterm getNet] ne $net} {
    reconnect_held $iterm $net
  }
  puts "clock pin $pin_name on [$net getName] with [get_full_name $register]"
}

# Moves a pin of a held cell onto another net and holds the cell again
proc reconnect_held {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Sets the fast root's cells side by side below a clock pin, in status
# (FIRM to hold them through global placement)
proc fast_root_below_pin {port prefix cells status} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [$block findBTerm $port]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [$box xMin]
  set y [expr {[$core yMax] - round(20 * $dbu)}]
  foreach {name master} $cells {
    set inst [$block findInst $prefix.$name]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr x [expr {[[$inst getMaster] getWidth] + round(2 * $dbu)}]
  }
  puts "fast root: [expr {[llength $cells] / 2}] cells below $port, $status"
}

# Hangs a root pin on the clock port's own net, ahead of the builder's
# inverters, where the root stands beside the pin
proc fast_root_on_pin {port pin_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  reconnect_held [$block findITerm $pin_name] $net
  puts "clock pin $pin_name on the net of port $port"
}

# Sets the placement status of the fast root's cells, where there is one
proc fast_root_status {status} {
  set block [ord::get_db_block]
  foreach {name master} $::fast_root_cells {
    [$block findInst $::fast_root_prefix.$name] setPlacementStatus $status
  }
}

# Holds the fast root's cells against repair (1) or frees them (0) for a
# buffer at one of their inputs, which the resizer refuses a held cell
proc fast_root_hold {held} {
  set block [ord::get_db_block]
  foreach {name master} $::fast_root_cells {
    [$block findInst $::fast_root_prefix.$name] setDoNotTouch $held
  }
}

# Stops where a cell of the fast root has left its planned size
proc fast_root_sizes {} {
  set block [ord::get_db_block]
  foreach {name master} $::fast_root_cells {
    set actual [[[$block findInst $::fast_root_prefix.$name] getMaster] getName]
    if {$actual ne $master} {
      error "fast root: $::fast_root_prefix.$name is $actual, not $master"
    }
  }
}
