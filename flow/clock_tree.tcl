# Clock trees built by script, for the derivative's clock-tree trials
# (flow/tree_trial.tcl, runs/l3_2_clock.rst); no layout stage uses them.
# The builder's tree grows two branches at each level of its H-tree, so that
# fmeq_l3's 6,000 clk_dsp sinks pass eight inverters below the root mux, or
# six and a bank gate. The tree here has a fixed depth instead: the ungated
# registers climb two inverter levels of their own to the level of the bank
# gates, each SRAM clock pin gets a buffer there, and a fixed number of
# inverter levels joins all of these to the root, so that every sink keeps
# the edge of the root. Each level gathers up to its fanout of the cells
# below within its span, in groups cut across the longer side of their box,
# in proportion to the number of groups.

# Tree cells that the builder put in below a net: buffers, inverters and its
# dummy loads
proc own_tree_is_tree_cell {inst} {
  expr {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Takes out every tree cell below a net and hangs the sinks that they drove
# on the net itself. Returns the number of cells taken out.
proc own_tree_strip {root} {
  set pending [list $root]
  set moved {}
  set cells {}
  set nets {}
  # Collect first and change after, so that no walk crosses a changed net
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[own_tree_is_tree_cell $inst]} {
        lappend cells $inst
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
            lappend nets [$other getNet]
          }
        }
      } elseif {$net ne $root} {
        lappend moved $iterm
      }
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  return [llength $cells]
}

# Splits items {x y payload} across the longer side of their box until each
# group holds at most limit items within span (width plus height, database
# units), in groups of even size
proc own_tree_split {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  # As many groups as the limit needs, at least two, cut in proportion
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {$groups / 2}]
  set cut [expr {max(1, min($count - 1, round($count * double($first) / $groups)))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  concat [own_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [own_tree_split [lrange $sorted $cut end] $limit $span]
}

# One cell of master at the centre of a group's box, driving the group's
# pins on a new net. Returns the cell's input {x y iterm}.
proc own_tree_drive {group master name} {
  set block [ord::get_db_block]
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      $other connect $net
    }
  }
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}

# Builds the tree below the output net of a root cell. flop_levels, a list
# of {master fanout span} from the leaves up, takes the ungated registers up
# to the level of the bank gates; an SRAM clock pin gets a buffer of master
# macro there. levels then joins all of them to the root, from the bank
# gates' level up; the last level's cells stand beside the root cell. Spans
# are in um.
proc own_tree_build {root_name flop_levels macro levels} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root_inst [$block findInst $root_name]
  set root NULL
  foreach iterm [$root_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
  set removed [own_tree_strip $root]
  # The root net's loads by kind
  set flops {}
  set leaves {}
  set macros 0
  set gates 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [own_tree_drive [list [list $x $y $iterm]] [$db findMaster $macro] own_tree_macro_$macros]
      incr macros
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend leaves [list $x $y $iterm]
      incr gates
    } else {
      lappend flops [list $x $y $iterm]
    }
  }
  puts "own tree $root_name: $removed builder cells out, [llength $flops] ungated registers, $gates bank gates, $macros SRAM clock pins"
  set level [expr {[llength $flop_levels] + [llength $levels]}]
  set cells $flops
  foreach step [concat $flop_levels [list JOIN] $levels] {
    if {$step eq "JOIN"} {
      set cells [concat $cells $leaves]
      continue
    }
    lassign $step master_name fanout span
    set master [$db findMaster $master_name]
    set upper {}
    set index 0
    foreach group [own_tree_split $cells $fanout [expr {round($span * $dbu)}]] {
      lappend upper [own_tree_drive $group $master own_tree_${level}_$index]
      incr index
    }
    puts "own tree $root_name: level $level, $index [regsub {.*__} $master_name {}]"
    set cells $upper
    incr level -1
  }
  # The top level stands beside the root cell, so that the root drives a
  # short net and each top cell a long one
  lassign [$root_inst getLocation] x y
  foreach cell $cells {
    set iterm [lindex $cell 2]
    [$iterm getInst] setLocation $x $y
    $iterm disconnect
    $iterm connect $root
  }
  puts "own tree $root_name: root drives [llength $cells] cells"
}

# Spreads the inverters between a clock port and a root gate evenly along
# the way from the port to the gate, each at master. The builder puts the
# first beside the port and the last beside the gate, so that the first
# drives the whole way.
proc even_trunk {gate_pin_name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set iterm [$block findITerm $gate_pin_name]
  lassign [$iterm getAvgXY] found gx gy
  set chain {}
  set net [$iterm getNet]
  while {1} {
    if {[$net getBTerms] ne ""} {
      break
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(clk)?inv_[0-9]+$} [[$driver getMaster] getName]]} {
      puts "even trunk $gate_pin_name: stops at [expr {$driver eq "NULL" ? "no driver" : [$driver getName]}]"
      return
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found px py
  set count [llength $chain]
  set index 0
  foreach inst $chain {
    # Along the Manhattan way, down first, then across
    set share [expr {double($index) / $count}]
    set way [expr {abs($py - $gy) + abs($px - $gx)}]
    set along [expr {$share * $way}]
    if {$along <= abs($py - $gy)} {
      set x $px
      set y [expr {round($py + ($gy > $py ? 1 : -1) * $along)}]
    } else {
      set x [expr {round($px + ($gx > $px ? 1 : -1) * ($along - abs($py - $gy)))}]
      set y $gy
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    $inst setLocation $x $y
    incr index
  }
  puts "even trunk $gate_pin_name: $count inverters spread over [expr {$way / 1000.0}] um"
}

# Gives the ungated registers below a root cell clock gates of their own,
# always open (enable tied high, test enable low), in groups of at most
# limit within span (um), like the bank gates' copies. The builder then sees
# a gate in the place of each group, as it does for the gated registers.
# Returns the number of gates.
proc own_tree_leaf_gates {root_name gate_name tie_name limit span} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gate_master [$db findMaster $gate_name]
  set tie_master [$db findMaster $tie_name]
  set root NULL
  foreach iterm [[$block findInst $root_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
  set flops {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $iterm]
  }
  set index 0
  foreach group [split_sinks $flops $limit [expr {round($span * $dbu)}]] {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set gate [odb::dbInst_create $block $gate_master own_tree_gate_$index]
    set tie [odb::dbInst_create $block $tie_master own_tree_gate_${index}_tie]
    set high [odb::dbNet_create $block own_tree_gate_${index}_high]
    set low [odb::dbNet_create $block own_tree_gate_${index}_low]
    set clock [odb::dbNet_create $block own_tree_gate_${index}_clock]
    $clock setSigType CLOCK
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    [$gate findITerm GATE] connect $high
    [$gate findITerm SCE] connect $low
    [$gate findITerm CLK] connect $root
    [$gate findITerm GCLK] connect $clock
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $clock
    }
    foreach inst [list $gate $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr index
  }
  puts "own tree $root_name: [llength $flops] ungated registers behind $index open gates"
  return $index
}

# Replaces a root mux (A0, A1, S, X) by two levels of NAND gates,
# X = !(!(A0 & !S) & !(A1 & S)), with an inverter for the select. The
# output stage is of master output_name, the others of input_name.
proc nand_root_mux {mux_name input_name output_name inverter_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mux [$block findInst $mux_name]
  foreach pin {A0 A1 S X} {
    set net($pin) [[$mux findITerm $pin] getNet]
  }
  lassign [$mux getLocation] x y
  odb::dbInst_destroy $mux
  set cells {}
  foreach {name master} [list ${mux_name}_select_n $inverter_name ${mux_name}_nand0 $input_name \
      ${mux_name}_nand1 $input_name ${mux_name}_nand_out $output_name] {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set cells $name $inst
  }
  set select_n [odb::dbNet_create $block ${mux_name}_select_n]
  set half0 [odb::dbNet_create $block ${mux_name}_half0]
  set half1 [odb::dbNet_create $block ${mux_name}_half1]
  $half0 setSigType CLOCK
  $half1 setSigType CLOCK
  [[dict get $cells ${mux_name}_select_n] findITerm A] connect $net(S)
  [[dict get $cells ${mux_name}_select_n] findITerm Y] connect $select_n
  [[dict get $cells ${mux_name}_nand0] findITerm A] connect $net(A0)
  [[dict get $cells ${mux_name}_nand0] findITerm B] connect $select_n
  [[dict get $cells ${mux_name}_nand0] findITerm Y] connect $half0
  [[dict get $cells ${mux_name}_nand1] findITerm A] connect $net(A1)
  [[dict get $cells ${mux_name}_nand1] findITerm B] connect $net(S)
  [[dict get $cells ${mux_name}_nand1] findITerm Y] connect $half1
  [[dict get $cells ${mux_name}_nand_out] findITerm A] connect $half0
  [[dict get $cells ${mux_name}_nand_out] findITerm B] connect $half1
  [[dict get $cells ${mux_name}_nand_out] findITerm Y] connect $net(X)
  puts "root mux $mux_name: two levels of NAND gates"
}

# Replaces a root mux and the inverter that it alone drives by one inverting
# cell: mux2i (A0, A1, S) or a22oi (A1 & A2 | B1 & B2, with an inverter for
# the select), which drives the inverter's loads.
proc inverting_root_mux {mux_name master_name inverter_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mux [$block findInst $mux_name]
  foreach pin {A0 A1 S X} {
    set net($pin) [[$mux findITerm $pin] getNet]
  }
  set loads {}
  foreach iterm [$net(X) getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set inverter [lindex $loads 0]
  if {[llength $loads] != 1 || ![regexp {__(clk)?inv_[0-9]+$} [[$inverter getMaster] getName]]} {
    error "root mux $mux_name: its output drives more than one inverter"
  }
  set output [[$inverter findITerm Y] getNet]
  lassign [$mux getLocation] x y
  odb::dbInst_destroy $inverter
  odb::dbInst_destroy $mux
  odb::dbNet_destroy $net(X)
  set cell [odb::dbInst_create $block [$db findMaster $master_name] ${mux_name}_inverting]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {[string match *mux2i* $master_name]} {
    [$cell findITerm A0] connect $net(A0)
    [$cell findITerm A1] connect $net(A1)
    [$cell findITerm S] connect $net(S)
  } else {
    set select_n [odb::dbNet_create $block ${mux_name}_select_n]
    set invert [odb::dbInst_create $block [$db findMaster $inverter_name] ${mux_name}_select_n]
    $invert setLocation $x $y
    $invert setPlacementStatus PLACED
    [$invert findITerm A] connect $net(S)
    [$invert findITerm Y] connect $select_n
    [$cell findITerm A1] connect $net(A0)
    [$cell findITerm A2] connect $select_n
    [$cell findITerm B1] connect $net(A1)
    [$cell findITerm B2] connect $net(S)
  }
  [$cell findITerm Y] connect $output
  puts "root mux $mux_name: one $master_name in place of the mux and the inverter after it"
}

# Replaces a root controller's clock gate and mux by the fast root of the
# derivative's RTL: a latch open while the clock is low, NAND(clock, latched
# enable), NAND(scan_clk, select) and the output NAND, named as synthesis
# names them under prefix. cells gives each cell's name and master.
proc fast_clock_root {gate_name mux_name prefix cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate [$block findInst $gate_name]
  set mux [$block findInst $mux_name]
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set scan_clock [[$mux findITerm A1] getNet]
  set select [[$mux findITerm S] getNet]
  set output [[$mux findITerm X] getNet]
  set places [list [$gate getLocation] [$gate getLocation] [$mux getLocation] [$mux getLocation]]
  odb::dbInst_destroy $gate
  odb::dbInst_destroy $mux
  odb::dbNet_destroy $gated
  foreach {name master} $cells place $places {
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix.$name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    set cell($name) $inst
  }
  set latched [odb::dbNet_create $block $prefix.enable_latched]
  set clock_half [odb::dbNet_create $block $prefix.clock_gated_n]
  set scan_half [odb::dbNet_create $block $prefix.scan_gated_n]
  $clock_half setSigType CLOCK
  $scan_half setSigType CLOCK
  [$cell(u_latch) findITerm D] connect $enable
  [$cell(u_latch) findITerm GATE_N] connect $clock
  [$cell(u_latch) findITerm Q] connect $latched
  [$cell(u_clock_nand) findITerm A] connect $clock
  [$cell(u_clock_nand) findITerm B] connect $latched
  [$cell(u_clock_nand) findITerm Y] connect $clock_half
  [$cell(u_scan_nand) findITerm A] connect $scan_clock
  [$cell(u_scan_nand) findITerm B] connect $select
  [$cell(u_scan_nand) findITerm Y] connect $scan_half
  [$cell(u_out_nand) findITerm A] connect $clock_half
  [$cell(u_out_nand) findITerm B] connect $scan_half
  [$cell(u_out_nand) findITerm Y] connect $output
  puts "root $gate_name and $mux_name: the fast root under $prefix"
}
