# Figures of a placed floorplan candidate
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts] / $::dbu}] [expr {$y / [llength $insts] / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Half-perimeter length of a net's pins, in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

# Names of generated instances carry escaped brackets in the database
proc plain_name {inst} {
  string map [list "\\" ""] [$inst getName]
}

proc nets_from {pattern {pin Q}} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc lengths {label nets} {
  set lengths [lmap net $nets {net_length $net}]
  set total [tcl::mathfunc::round [expr [join $lengths +]]]
  puts [format "candidate %s: %d nets, %d um in all, longest %.0f um" $label [llength $nets] $total \
    [tcl::mathfunc::max {*}$lengths]]
}

# Combiner
set combiner {}
foreach inst [$block getInsts] {
  if {[string match u_equalizer.u_combiner.* [$inst getName]]} {
    lappend combiner $inst
  }
}
set combiner_centre [centre $combiner]
puts [format "candidate combiner: %d cells about (%.0f, %.0f)" [llength $combiner] {*}$combiner_centre]

# Read-data registers
# The cells that each lane's macros drive, from both ports
for {set lane 0} {$lane < 3} {incr lane} {
  set readers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "u_equalizer.g_lane\\\[$lane\\\].*" [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
      if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lappend readers [$load getInst]
        }
      }
    }
  }
  if {![llength $readers]} continue
  set readers_centre [centre $readers]
  set farthest 0.0
  foreach reader $readers {
    set farthest [expr {max($farthest, [distance [centre [list $reader]] $combiner_centre])}]
  }
  puts [format "candidate lane %d read registers: %d cells about (%.0f, %.0f), %.0f um from the combiner, farthest %.0f um" \
    $lane [llength $readers] {*}$readers_centre [distance $readers_centre $combiner_centre] $farthest]
}

# Error fan-out and lane sums
# The error leaves the combiner's last stage for a copy register of each
# lane, which drives that lane's own error register.
lengths "error to the copies" [lsort -unique [nets_from "u_equalizer.u_combiner.g_fanout*.error_copy*" D]]
for {set lane 0} {$lane < 3} {incr lane} {
  set fanout [nets_from "u_equalizer.u_combiner.g_fanout\\\[$lane\\\].error_copy*"]
  if {[llength $fanout]} {
    lengths "lane $lane error fan-out" $fanout
  }
  set sums [concat [nets_from "u_equalizer.g_lane\\\[$lane\\\].u_lane.sum_i*"] \
    [nets_from "u_equalizer.g_lane\\\[$lane\\\].u_lane.sum_q*"]]
  if {[llength $sums]} {
    lengths "lane $lane sum" $sums
  }
}

# clk_dsp sinks
# Spread of the register clock pins and the macros' clock pins around the
# clock pin at the north centre
set pin_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set clock_pin [list [expr {[$pin_box xMin] / $dbu}] [expr {[$pin_box yMin] / $dbu}]]
set reach {}
set xs {}
set ys {}
foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} continue
  lappend xs [expr {$x / $dbu}]
  lappend ys [expr {$y / $dbu}]
  lappend reach [distance [list [expr {$x / $dbu}] [expr {$y / $dbu}]] $clock_pin]
}
puts [format "candidate clk_dsp sinks: %d, x %.0f to %.0f, y %.0f to %.0f um, from the clock pin %.0f um on average and %.0f um at most" \
  [llength $reach] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$ys] [expr ([join $reach +]) / [llength $reach]] [tcl::mathfunc::max {*}$reach]]

# Worst placed path at the slow corner
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement
puts [format "candidate setup: worst %.3f ns, total %.1f ns at ss_100C_1v60, ideal clocks" \
  [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end

# Global route
source flow/route_layers.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/candidate_congestion.rpt
