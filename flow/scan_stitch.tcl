# Scan chains stitched by location, split by clock domain
set block [ord::get_db_block]

# Clock domain of a register
# The clock pin is traced back through buffers, inverters and bank gates to
# the controller mux that drives it.
proc clock_domain {inst} {
  set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob -- [$driver getName] {
      u_dsp_clock.u_mux.* - u_dsp_clock.g_fast_root.u_root.u_out_nand { return clk_dsp }
      u_aud_clock.u_mux.* - u_aud_clock.g_root.u_mux.* { return clk_aud }
      u_host_clock.* { return hclk }
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first synchronizer stage must not end a chain, because the scan-out path
# would then hang on a metastable register.
proc first_stage {inst} {
  string match *.stage1* [$inst getName]
}

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain ni $scan_domains} {
    error "scan: [$inst getName] has no known clock domain"
  }
  lassign [$inst getLocation] x y
  set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
  dict lappend flops $domain [list $inst $x $y $falling]
}

# Chains per domain
# Every split of the chains over the domains is tried, and the one whose
# shortest chain is closest to its longest wins.
set counts [lmap domain $scan_domains {llength [dict get $flops $domain]}]
set best {}
set best_ratio 0.0
for {set first 1} {$first < $scan_chains - 1} {incr first} {
  for {set second 1} {$first + $second < $scan_chains} {incr second} {
    set split [list $first $second [expr {$scan_chains - $first - $second}]]
    set longest 0
    set shortest 1e9
    foreach count $counts chains $split {
      set longest [expr {max($longest, int(ceil($count / double($chains))))}]
      set shortest [expr {min($shortest, $count / $chains)}]
    }
    if {$shortest / double($longest) > $best_ratio} {
      set best_ratio [expr {$shortest / double($longest)}]
      set best $split
    }
  }
}
puts [format "scan: %s flops over %s chains, shortest %.1f%% of longest" $counts $best [expr {100 * $best_ratio}]]
if {$best_ratio < 1.0 - $scan_balance} {
  puts "scan: warning, no split of $scan_chains chains keeps every chain within [expr {round(100 * $scan_balance)}]% of the longest"
}

# Stitching
# Each domain's flops are ordered in a snake over bands of rows and cut into
# chains of equal length. Falling-edge flops lead their chain so that no bit
# passes two flops in one shift cycle.
set band [expr {100 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set chain 0
foreach domain $scan_domains chains $best {
  set keyed {}
  foreach item [dict get $flops $domain] {
    lassign $item inst x y falling
    set row [expr {$y / $band}]
    lappend keyed [list $inst [expr {1 - $falling}] $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]
  set total [llength $ordered]
  for {set index 0} {$index < $chains} {incr index} {
    set start [expr {$index * $total / $chains}]
    set end [expr {($index + 1) * $total / $chains - 1}]
    set members [lmap item [lrange $ordered $start $end] {lindex $item 0}]
    set last [llength $members]
    while {[incr last -1] > 0 && [first_stage [lindex $members $last]]} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    [$gate findITerm B] connect $previous
    puts "scan: chain $chain in $domain, [llength $members] flops"
    incr chain
  }
}
