# Clock-tree trial of the derivative on its placed database
# Builds the builder's tree as the tree stage does (bank gates split and
# held, the option set of CTS_ARGS), then changes it as TREE_TRIAL says, and
# reports plain arrivals at the slow corner on a global route: the root mux's
# output, each level's stage delays and every clk_dsp sink by kind. Nothing
# is written back; the layout's tree stage is flow/cts.tcl.
#   builder  the builder's tree alone, for comparison
#   trunk    the inverters from the clk_dsp pin to the root gate spread evenly
#   own_*    clk_dsp's tree below the root mux replaced by a tree of fixed
#            depth (flow/clock_tree.tcl) with the levels below
#   open_gates  clk_dsp's ungated registers behind clock gates held open,
#            in groups as the bank gates' copies, ahead of the builder
#   open_gates_16  the same with every gate copy up to 16 registers in 100 um
#   nand_mux the builder's tree, with clk_dsp's root mux made of two levels
#            of NAND gates after it
#   mux2i, a22oi  the builder's tree, with clk_dsp's root mux and the
#            builder's first inverter after it made one inverting cell
#   fast_root_placed  clk_dsp's root gate and mux replaced by the
#            derivative's fast root ahead of the builder, its latch then moved
#            onto the pulse-window register's clock net as the tree stage does
#   fast_root  the same with the root's cells below the clock pins, and the
#            clock NAND on the pin's net, as the layout has them
source flow/setup.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trial $::env(TREE_TRIAL)

# Levels {master fanout span}, spans in um: the ungated registers' two
# levels, then the levels from the bank gates to the root
set inv8 sky130_fd_sc_hd__clkinv_8
set inv16 sky130_fd_sc_hd__clkinv_16
set trial_flop_levels [list [list $inv8 20 120] [list $inv8 4 300]]
set trial_levels(own_a) [list [list $inv8 8 300] [list $inv16 5 700] [list $inv16 4 1400] [list $inv16 3 100000]]
set trial_levels(own_b) [list [list $inv8 6 300] [list $inv16 4 600] [list $inv16 3 1200] [list $inv16 6 100000]]
# own_c also gives each bank gate copy twice the registers and span
set trial_levels(own_c) [list [list $inv8 6 300] [list $inv16 4 700] [list $inv16 3 1400] [list $inv16 5 100000]]
if {$trial in {own_c open_gates_16}} {
  set gate_fanout 16
  set gate_span 100.0
  set trial_flop_levels [list [list $inv8 24 150] [list $inv8 4 300]]
}

source flow/gate_leaves.tcl
source flow/fast_root.tcl
source flow/clock_tree.tcl
if {[string match open_gates* $trial]} {
  own_tree_leaf_gates u_dsp_clock.u_mux.u_cell $clock_gate_cell sky130_fd_sc_hd__conb_1 $gate_fanout $gate_span
  global_connect
  detailed_placement
}
if {[string match fast_root* $trial]} {
  fast_clock_root u_dsp_clock.u_gate.u_cell u_dsp_clock.u_mux.u_cell $fast_root_prefix $fast_root_cells
  if {$trial eq "fast_root"} {
    fast_root_below_pin clk_dsp $fast_root_prefix $fast_root_cells PLACED
  }
  detailed_placement
  if {$trial eq "fast_root"} {
    foreach {name master} $fast_root_cells {
      [$block findInst $fast_root_prefix.$name] setPlacementStatus FIRM
    }
  }
}
set bank_gates [split_bank_gates $gate_fanout [expr {round($gate_span * $dbu)}] $clock_gate_cell]
clock_tree_synthesis {*}$::env(CTS_ARGS)
release_bank_gates $bank_gates
if {[string match fast_root* $trial]} {
  join_clock_net $fast_root_prefix.u_latch/GATE_N $fast_root_enable_register
  if {$trial eq "fast_root"} {
    fast_root_on_pin clk_dsp $fast_root_prefix.u_clock_nand/A
  }
  foreach {name master} $fast_root_cells {
    replace_cell [get_cells $fast_root_prefix.$name] $master
  }
}
if {$trial eq "trunk"} {
  even_trunk u_dsp_clock.u_gate.u_cell/CLK $inv16
} elseif {[info exists trial_levels($trial)]} {
  own_tree_build u_dsp_clock.u_mux.u_cell $trial_flop_levels sky130_fd_sc_hd__clkbuf_8 $trial_levels($trial)
} elseif {$trial ni {builder nand_mux mux2i a22oi fast_root fast_root_placed} && ![string match open_gates* $trial]} {
  error "tree trial $trial: no such trial"
}
# Root gates and muxes at full size, as the tree stage has them
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  replace_cell $gate $clock_gate_cell
}
foreach mux [get_cells -quiet {u_dsp_clock.u_mux.u_cell u_aud_clock.u_mux.u_cell}] {
  replace_cell $mux $root_mux_cell
}
if {$trial eq "mux2i"} {
  inverting_root_mux u_dsp_clock.u_mux.u_cell sky130_fd_sc_hd__mux2i_4 sky130_fd_sc_hd__clkinv_2
} elseif {$trial eq "a22oi"} {
  inverting_root_mux u_dsp_clock.u_mux.u_cell sky130_fd_sc_hd__a22oi_4 sky130_fd_sc_hd__clkinv_2
}
if {$trial eq "nand_mux"} {
  nand_root_mux u_dsp_clock.u_mux.u_cell sky130_fd_sc_hd__nand2_4 sky130_fd_sc_hd__nand2_8 sky130_fd_sc_hd__clkinv_2
}
detailed_placement
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
unset_timing_derate

# Stage delays by level: own tree cells by level, and the bank gates
set stages [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^own_tree_([0-9]+|macro)_} $name -> level]} {
    set key "own level $level"
  } elseif {[regexp {^own_tree_gate_[0-9]+$} $name]} {
    set key "open gate"
  } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master] && ![regexp {^u_(dsp|aud)_clock\.} $name]} {
    set key "bank gate"
  } else {
    continue
  }
  set cell [get_cells $name]
  set input [get_pins -quiet [get_full_name $cell]/A]
  if {![llength $input]} {
    set input [get_pins [get_full_name $cell]/CLK]
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength $output]} continue
  set in_rise [get_property $input arrival_max_rise]
  set in_fall [get_property $input arrival_max_fall]
  set out_rise [get_property $output arrival_max_rise]
  set out_fall [get_property $output arrival_max_fall]
  # Arrivals count from the clock edge that causes them, so an inverter's
  # rising output follows its falling input
  if {[string match *inv* $master]} {
    set delay [expr {max($out_rise - $in_fall, $out_fall - $in_rise)}]
  } else {
    set delay [expr {max($out_rise - $in_rise, $out_fall - $in_fall)}]
  }
  if {$delay > 5.0} continue
  set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  dict lappend stages $key [list $delay [get_property $output slew_max] $fanout]
}
proc trial_median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
foreach key [lsort [dict keys $stages]] {
  set rows [dict get $stages $key]
  puts [format "trial %s %s: %d cells, stage delay median %.3f max %.3f ns, slew max %.3f ns, fanout max %d" \
    $trial $key [llength $rows] [trial_median [lmap row $rows {lindex $row 0}]] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]]
}
if {[string match fast_root* $trial]} {
  set clock_input [get_property [get_pins $fast_root_prefix.u_clock_nand/A] arrival_max_rise]
  set clock_half [get_property [get_pins $fast_root_prefix.u_clock_nand/Y] arrival_max_fall]
  set root_output [get_property [get_pins $fast_root_prefix.u_out_nand/Y] arrival_max_rise]
  puts [format "trial %s root clock NAND input %.3f ns, clock NAND %.3f ns, output NAND %.3f ns, root output %.3f ns" \
    $trial $clock_input [expr {$clock_half - $clock_input}] [expr {$root_output - $clock_half}] $root_output]
  set enable_pin [get_pins $fast_root_prefix.u_clock_nand/B]
  puts [format "trial %s root NAND enable pin: setup slack %s, hold slack %s, latch clock %.3f ns" $trial \
    [get_property $enable_pin slack_max] [get_property $enable_pin slack_min] \
    [get_property [get_pins $fast_root_prefix.u_latch/GATE_N] arrival_max_rise]]
  report_checks -path_delay max -to $enable_pin -format full_clock_expanded
  report_checks -path_delay min -to $enable_pin -format full_clock_expanded
} else {
  puts [format "trial %s root gate clock %.3f ns, root mux output %.3f ns" $trial \
    [get_property [get_pins u_dsp_clock.u_gate.u_cell/CLK] arrival_max_rise] \
    [get_property [get_pins -quiet {u_dsp_clock.u_mux.u_cell/X u_dsp_clock.u_mux.u_cell_nand_out/Y u_dsp_clock.u_mux.u_cell_inverting/Y}] arrival_max_rise]]
}

# Every clk_dsp sink by kind: the controllers' own registers, SRAM clock
# pins and the rest. The branches of the first two are not yet brought to
# the flops, as the tree stage would.
set kinds [dict create]
foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^u_(dsp|aud)_clock\.} $name]} {
    set kind controller
  } elseif {[string match */clk0 $name] || [string match */clk1 $name]} {
    set kind sram
  } else {
    set kind registers
  }
  dict lappend kinds $kind [get_property $pin arrival_max_rise]
}
dict for {kind values} $kinds {
  set values [lsort -real $values]
  puts [format "trial %s clk_dsp %s: %d sinks, %.3f to %.3f ns, median %.3f ns" $trial $kind [llength $values] \
    [lindex $values 0] [lindex $values end] [trial_median $values]]
}
if {[info exists ::env(TRIAL_DB)]} {
  write_db $::env(TRIAL_DB)
}
