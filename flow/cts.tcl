# Clock trees and the repair behind them
source flow/setup.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Trees
# The builder's own options (skew bound, slew aim, cluster size) come from the
# make include, as CTS_ARGS. The bank gates are copied out to their registers
# first and held at full size while it builds.
source flow/gate_leaves.tcl
source flow/fast_root.tcl
set bank_gates [split_bank_gates $gate_fanout [expr {round($gate_span * $dbu)}] $clock_gate_cell]
clock_tree_synthesis {*}$::env(CTS_ARGS)
release_bank_gates $bank_gates
set_propagated_clock [all_clocks]

# Clock gates and root muxes
# The builder sizes the clock gates that it may change down to the smallest
# cell: the root controllers' gates and any copy that it made. Every gate and
# root mux goes back to full size.
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  replace_cell $gate $clock_gate_cell
}
# The select pin of the larger mux loads its driver past the slew limit, and
# design repair leaves that net alone because case analysis holds it in
# every mode, so the driver goes to size 4 by hand.
foreach mux [get_cells $root_muxes] {
  replace_cell $mux $root_mux_cell
  set select_driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $mux]/S]] -filter "direction == output"]
  if {[llength $select_driver]} {
    set driver_cell [get_cells -of_objects $select_driver]
    regexp {^(.*)_[0-9]+$} [get_property $driver_cell ref_name] -> function
    if {[llength [get_lib_cells -quiet */${function}_4]]} {
      replace_cell $driver_cell ${function}_4
    }
  }
}

# Fast clock root
# The root's cells stand below the clock pins, held in place. Its latch
# closes on the clock net of the register that launches its enable, and the
# clock NAND hangs on the pin's own net, ahead of the builder's inverters,
# which otherwise put two weak ones in front of it. The cells are set free
# for the branch edits below, since the resizer puts no buffer at a held
# cell's pin, and held again ahead of repair.
if {[llength $fast_root_cells]} {
  fast_root_sizes
  join_clock_net $fast_root_prefix.u_latch/GATE_N $fast_root_enable_register
  fast_root_on_pin $fast_root_port $fast_root_prefix.u_clock_nand/A
  fast_root_hold 0
}

# scan_clk branches
# scan_clk is held in the functional constraints, so it gets no tree. Its net
# runs from the north edge to the root muxes and the two resampling flops, so
# each of these gets a buffer beside it to keep its slew within the clock-pin
# limit.
# The builder copies the host mux, and one buffer at the middle of the
# copies feeds all of them, so that scan_clk reaches them together as hclk
# does. Fed one by one they took scan_clk up to 1.7 ns apart.
set index 0
set host_inputs {}
foreach pin [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"] {
  if {[string match *u_host_clock*u_cell* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend host_inputs $pin
    continue
  }
  lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
  insert_buffer -buffer_cell $scan_clock_buffer -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name scan_clk_buffer_$index -net_name scan_clk_branch_$index
  incr index
}
# Where the builder has already buffered scan_clk on its way to the host
# muxes, none of them hangs on the port net and the buffer it put in stays.
set xs {}
set ys {}
foreach pin $host_inputs {
  lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $host_inputs]} {
  insert_buffer -buffer_cell $strong_clock_buffer -load_pins $host_inputs \
    -location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]] \
    -buffer_name scan_clk_buffer_host -net_name scan_clk_branch_host
} else {
  puts "scan_clk branches: no host mux on the port net"
}

detailed_placement

# Constraints behind the tree
# The port budgets count from the mean clock arrival, which only the built
# tree gives, so the constraints are read again. scan_en is left free here so
# that the shift paths between chain neighbours get hold repair too.
set ::clock_tree_built 1
read_sdc $constraints(func)
unset_case_analysis [get_ports scan_en]

# Global route for parasitics
source flow/route_layers.tcl
global_route -allow_congestion
estimate_parasitics -global_routing

# Late and early branches
# The controller registers and the SRAM clock pins sit on short branches of
# their own, which the builder pads to the rest of the tree and sometimes
# well past it. A branch that arrives more than branch_tolerance after its
# domain's flops loses its last buffer or pair of inverters, and one that
# arrives that much ahead gets a delay cell. Each round is timed again on a
# new global route.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  odb::dbNet_destroy $from
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Register and macro pins at or below a clock net, through buffers and
# inverters
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$|__clkdlybuf} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Takes out one stage ahead of a branch: a buffer, or two inverters in a row
# so that the edge keeps its sense. Where the last stage cannot go, the search
# goes up the tree as long as everything below is on the branches. Returns
# the sinks that moved.
proc drop_stage {net branch_sinks} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set last [clock_driver $net]
    if {$last eq "NULL"} {
      return {}
    }
    set master [[$last getMaster] getName]
    set upstream [[$last findITerm A] getNet]
    if {![regexp {__(clk)?(buf|inv)_[0-9]+$|__clkdlybuf} $master] || $upstream eq "NULL"} {
      return {}
    }
    set moved [sinks_below $net]
    if {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      move_loads $net $upstream
      odb::dbInst_destroy $last
      return $moved
    }
    set first [clock_driver $upstream]
    if {$first ne "NULL" && [regexp {__(clk)?inv_[0-9]+$} [[$first getMaster] getName]] &&
        [llength [$upstream getITerms]] == 2 && [[$first findITerm A] getNet] ne "NULL"} {
      move_loads $net [[$first findITerm A] getNet]
      odb::dbInst_destroy $last
      odb::dbInst_destroy $first
      odb::dbNet_destroy $upstream
      return $moved
    }
    foreach sink [sinks_below $upstream] {
      if {$sink ni $branch_sinks} {
        return {}
      }
    }
    set net $upstream
  }
  return {}
}

# The delay cell nearest to a lead, and the next faster one
proc branch_delay_cell {lead} {
  set best ""
  set best_distance 1e9
  foreach {cell delay} $::branch_delay_cells {
    if {abs($delay - $lead) < $best_distance} {
      set best $cell
      set best_distance [expr {abs($delay - $lead)}]
    }
  }
  return $best
}

proc faster_delay_cell {master} {
  set previous ""
  foreach {cell delay} $::branch_delay_cells {
    if {$cell eq $master} {
      return $previous
    }
    set previous $cell
  }
  return ""
}

# Fast root delay
# The fast root brings every sink of its clock some 0.6 ns earlier than the
# gate and mux did, which puts the flops below the middle of the window. One
# delay cell ahead of the clock NAND moves them all, where the floor's
# buffers would have gone onto most leaves. Arrivals here and in the branch
# rounds are plain, as the window's are.
unset_timing_derate
if {[llength $fast_root_cells]} {
  set window [dict get $insertion_window $fast_root_port]
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
  set flops {}
  foreach pin [all_registers -clock [get_clocks $fast_root_port] -clock_pins] {
    if {![regexp {^u_(dsp|aud)_clock\.} [get_full_name $pin]] && ![string match */clk* [get_full_name $pin]]} {
      lappend flops $pin
    }
  }
  set lead [expr {$middle - [mean_arrival $flops]}]
  if {$lead > $branch_tolerance} {
    set cell [branch_delay_cell $lead]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $fast_root_prefix.u_clock_nand/A] \
      -buffer_name fast_root_delay -net_name fast_root_delay
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    set cell none
  }
  puts [format "fast root: flops %.3f ns below the window's middle, delay cell %s" $lead $cell]
}

# The controllers' own registers go to the middle of their window where it
# has a floor, and every other branch to the mean of the flops.
set delay_count 0
for {set round 0} {$round < $branch_rounds} {incr round} {
  set changed 0
  foreach clock_name {clk_dsp clk_aud} {
    set flops {}
    set branch_pins {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
      set name [get_full_name $pin]
      if {[regexp {^u_(dsp|aud)_clock\.} $name] || [string match */clk0 $name] || [string match */clk1 $name]} {
        dict lappend branch_pins [get_full_name [get_nets -of_objects $pin]] $pin
      } else {
        lappend flops $pin
      }
    }
    set branch_sinks {}
    dict for {net_name pins} $branch_pins {
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lappend branch_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set flop_mean [mean_arrival $flops]
    set window [dict get $insertion_window $clock_name]
    set moved {}
    dict for {net_name pins} $branch_pins {
      set iterm [sta::sta_to_db_pin [lindex $pins 0]]
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $moved} continue
      set target $flop_mean
      if {[lindex $window 0] > 0.0 && [regexp {^u_(dsp|aud)_clock\.} [get_full_name [lindex $pins 0]]]} {
        set target [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
      }
      set lag [expr {[mean_arrival $pins] - $target}]
      # A delay cell of an earlier round that overshot goes to the next
      # faster cell, and the fastest stays: taking it out again made the
      # rounds swing.
      set driver [clock_driver [$block findNet $net_name]]
      set own [expr {$driver ne "NULL" && [string match clock_delay_* [$driver getName]]}]
      if {$lag > $branch_tolerance && $own} {
        set faster [faster_delay_cell [[$driver getMaster] getName]]
        if {$faster ne ""} {
          $driver swapMaster [[ord::get_db] findMaster $faster]
          puts [format "clock branch %s: %.3f ns behind the flops, its delay cell now %s" $net_name $lag $faster]
          set changed 1
        }
      } elseif {$lag > $branch_tolerance} {
        set dropped [drop_stage [$block findNet $net_name] $branch_sinks]
        if {[llength $dropped]} {
          lappend moved {*}$dropped
          puts [format "clock branch %s: %.3f ns behind the flops, one stage taken out" $net_name $lag]
          set changed 1
        }
      } elseif {$lag < -$branch_tolerance} {
        set cell [branch_delay_cell [expr {-$lag}]]
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count
        incr delay_count
        puts [format "clock branch %s: %.3f ns ahead of the flops, one %s" $net_name [expr {-$lag}] $cell]
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Clock-pin slew
# The slow corner's clock_slew_limit stands for the 150 ps limit at typical.
# Leaf buffers and inverters above it go up one size. Going straight to the
# strongest cell loaded the levels above so much that the whole tree came
# 0.3 ns later.
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} continue
  set cell [get_cells -of_objects $driver]
  if {![regexp {__(clk)?(buf|inv)_([0-9]+)$} [get_property $cell ref_name] -> clk kind size]} continue
  foreach larger {2 4 8 16} {
    if {$larger > $size} {
      dict set slow_leaves [get_full_name $cell] sky130_fd_sc_hd__clk${kind}_$larger
      break
    }
  }
}
dict for {name master} $slow_leaves {
  replace_cell [get_cells $name] $master
}
puts "clock-pin slew: [dict size $slow_leaves] leaf drivers one size up"

# Each SRAM clock pin hangs on a leaf of its own, which the builder may put
# 200 um from the macro. Where that wire alone breaks the limit, a buffer goes
# in beside the pin. Moving the leaf there instead made the wire ahead of it
# the slow one, and those pins up to 0.7 ns later.
set index 0
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  foreach port {clk0 clk1} {
    set pin [get_pins [get_full_name $sram]/$port]
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell $strong_clock_buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    incr index
  }
}
puts "clock-pin slew: $index SRAM clock pins buffered"

detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# Insertion floor
# The SRAM clock pins hang on short leaves of their own and came 31 ps above
# the clk_dsp floor after routing, where any later change could take them out
# of the window. Every leaf whose earliest sink lies within the margin, and a
# guard for what routing changes, of a window's floor gets a clock buffer
# ahead of its sinks, a small one for one or two sinks. A delay cell took a
# single SRAM clock pin 0.55 ns later, well past the latest flops. The
# window holds plain figures, so the derates are off until the constraints
# are read again.
unset_timing_derate
set floor_count 0
for {set round 0} {$round < $floor_rounds} {incr round} {
  set changed 0
  dict for {clock_name window} $insertion_window {
    set floor [expr {[lindex $window 0] + $insertion_margin + $insertion_guard}]
    if {[lindex $window 0] <= 0.0} continue
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net_name pins} $leaves {
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      if {$earliest >= $floor} continue
      set cell [expr {[llength $pins] <= 2 ? $floor_small_buffer : $floor_buffer}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name clock_floor_$floor_count -net_name clock_floor_$floor_count
      incr floor_count
      puts [format "insertion floor %s: %d sinks from %.3f ns, one %s" $net_name [llength $pins] $earliest $cell]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
puts "insertion floor: $floor_count cells"

# hclk root delay
# In shift mode scan_clk reaches the hclk registers through the host mux and
# the others through the root controllers, and sign-off holds every scan
# register's arrival within 1.5 ns of their mean. With the bank gates at the
# leaves the hclk tree is 2 ns shallower than the clk_dsp tree, so both
# inputs of the host mux and of each copy the builder made of it take delay
# cells until the two means lie within host_lag.
proc clock_mean {clock_name} {
  set total 0.0
  set pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set host_muxes [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" {u_host_clock.u_cell *u_host_clock_u_cell}]
set host_delays 0
for {set round 0} {$round < 4} {incr round} {
  set lag [expr {[clock_mean clk_dsp] - [clock_mean hclk]}]
  if {$lag <= $host_lag} {
    break
  }
  foreach mux $host_muxes {
    foreach input {A0 A1} {
      insert_buffer -buffer_cell $host_delay_cell -load_pins [get_pins [get_full_name $mux]/$input] \
        -buffer_name hclk_delay_$host_delays -net_name hclk_delay_$host_delays
      incr host_delays
    }
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts [format "hclk root: %.3f ns behind clk_dsp, a delay cell on each input of %d host muxes" $lag [llength $host_muxes]]
}

read_sdc $constraints(func)
unset_case_analysis [get_ports scan_en]

# Setup and hold repair
# Hold is repaired at both corners with a margin for what routing changes.
fast_root_hold 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
fast_root_sizes

global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUTPUT_DB)

# Insertion delays against the window
# Plain figures at the slow corner, on the global route. The score adds up
# how far each clock lies outside its window less the margin and guard, and
# the make include keeps the candidate tree with the lowest.
unset_timing_derate
set score 0.0
dict for {clock_name window} $insertion_window {
  lassign $window earliest latest skew_limit
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set keep [expr {$insertion_margin + $insertion_guard}]
  if {$earliest > 0.0} {
    set score [expr {$score + max(0.0, $earliest + $keep - $low)}]
  }
  set score [expr {$score + max(0.0, $high - $latest + $keep) + max(0.0, $high - $low - $skew_limit)}]
  puts [format "insertion %s: %.3f to %.3f ns, skew %.3f ns" $clock_name $low $high [expr {$high - $low}]]
}
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    incr slow_pins
  }
}
puts [format "insertion score %.3f, %d clock pins over the slew limit" [expr {$score + 0.01 * $slow_pins}] $slow_pins]
