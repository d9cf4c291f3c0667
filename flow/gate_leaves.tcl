# Bank clock gates at the leaves of the tree
# Before the tree is built, each bank gate is split by location: the
# registers of one bank, at most gate_fanout of them within gate_span um, get
# a copy of the bank's gate at full size, placed among them. The copies are
# held while the builder works, so that it times the tree through them at the
# size they keep and balances the gated registers against the ungated ones
# with each copy in the place of a leaf cell. Left free, the builder sized
# the copies down to the smallest gate; built as if no bank were gated, with
# the copies put in after it, the tree left every gated register a gate delay
# past the rest (runs/cts_3_gates.rst).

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

# Every bank gate (the root controllers' gates aside) and its copies, each
# of the given master, held against changes. Returns their names.
proc split_bank_gates {limit span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set names {}
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(dsp|aud)_clock\.} [$inst getName]]} continue
    incr gates
    set root [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm GATE] getNet]
    set test_enable [[$inst findITerm SCE] getNet]
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    # The first group stays on the gate itself, each other one gets a copy
    set gate $inst
    set gate_output $output
    foreach part [split_sinks $sinks $limit $span] {
      if {$gate eq "NULL"} {
        incr copies
        set gate [odb::dbInst_create $block $master [$inst getName]_leaf$copies]
        [$gate findITerm CLK] connect $root
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect $test_enable
        set gate_output [odb::dbNet_create $block [$inst getName]_leaf${copies}_clock]
        $gate_output setSigType CLOCK
        [$gate findITerm GCLK] connect $gate_output
      }
      set xs {}
      set ys {}
      foreach sink $part {
        lassign $sink x y iterm
        if {[$iterm getNet] ne $gate_output} {
          $iterm disconnect
          $iterm connect $gate_output
        }
        lappend xs $x
        lappend ys $y
      }
      $gate setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      $gate setPlacementStatus PLACED
      $gate setDoNotTouch 1
      lappend names [$gate getName]
      set gate NULL
    }
  }
  puts "bank gates: $gates gates in [llength $names] copies"
  global_connect
  detailed_placement
  return $names
}

# After the tree the copies are free again, for sizing and repair
proc release_bank_gates {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}
