# Bank clock gates at the leaves of the tree
# The tree is built as if no bank were gated: every gated register hangs on
# its root net for the builder, which clusters the registers under leaf
# cells. Each leaf net is then split by bank: the registers of one bank under
# it, at most gate_fanout of them within gate_span um, get a copy of that
# bank's gate, and the leaf cell drives the copies. Left to the builder,
# gates with a subtree of their own put their registers 0.5 to 0.8 ns past
# the ungated ones, and it delayed the rest to match (runs/cts_3_gates.rst).

# Before the tree: each bank gate's registers move onto the gate's clock
# input, and the gate is set aside with its enable nets
proc ungate_banks {} {
  set block [ord::get_db_block]
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(dsp|aud)_clock\.} [$inst getName]]} continue
    set root [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks [$iterm getInst]
      $iterm disconnect
      $iterm connect $root
    }
    dict set banks [$inst getName] [list [[$inst findITerm GATE] getNet] [[$inst findITerm SCE] getNet] \
      [$inst getMaster] $sinks]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $banks
}

# Splits sinks across the longer side of their box until each group holds at
# most limit sinks within span (width plus height, database units)
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]
}

# After the tree: the gated registers on each leaf net go behind gate copies
proc regate_leaves {banks limit span} {
  set block [ord::get_db_block]
  set bank_of [dict create]
  set leaves [dict create]
  dict for {name bank} $banks {
    foreach inst [lindex $bank 3] {
      dict set bank_of [$inst getName] $name
      set iterm [$inst findITerm CLK]
      dict set leaves [[$iterm getNet] getName] 1
    }
  }

  set copies 0
  dict for {net_name unused} $leaves {
    set net [$block findNet $net_name]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $bank_of $name]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [dict get $bank_of $name] [list $x $y $iterm]
      }
    }
    dict for {gate_name sinks} $groups {
      lassign [dict get $banks $gate_name] enable test_enable master
      foreach part [split_sinks $sinks $limit $span] {
        incr copies
        set copy [odb::dbInst_create $block $master ${gate_name}_leaf$copies]
        [$copy findITerm CLK] connect $net
        [$copy findITerm GATE] connect $enable
        [$copy findITerm SCE] connect $test_enable
        set output [odb::dbNet_create $block ${gate_name}_leaf${copies}_clock]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        set xs {}
        set ys {}
        foreach sink $part {
          lassign $sink x y iterm
          $iterm disconnect
          $iterm connect $output
          lappend xs $x
          lappend ys $y
        }
        $copy setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
          [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $copy setPlacementStatus PLACED
      }
    }
  }
  puts "bank gates: [dict size $banks] gates in $copies leaf copies"
  global_connect
  detailed_placement
}
