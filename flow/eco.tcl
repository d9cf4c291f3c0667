# Last timing fixes on the routed design
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $constraints(func)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# scan_en and test_mode are left free, as in the routing stage, so that the
# nets they fan out to are timed for slew. Held by the functional
# constraints, the scan enable tree kept a buf_2 on 414 um at 0.777 ns,
# which only sign-off saw (run V5).
unset_case_analysis [get_ports {scan_en test_mode}]

# Timing and limit misses on the parasitics loaded. Slew misses are counted
# against the design limit less the repair margin, since sign-off's
# extraction read an SRAM address pin 5% above ours.
proc eco_measure {} {
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  set_max_transition [expr {$::design_slew_limit * (100 - $::slew_margin) / 100.0}] [current_design]
  set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_max_transition $::design_slew_limit [current_design]
  set long_nets [llength [long_net_drivers]]
  set early_leaves [expr {$::eco_pad_floor ? [dict size [early_leaves]] : 0}]
  list $setup_slack $hold_slack [expr {$limit_misses + $long_nets + $early_leaves}]
}

# Clock sinks under the insertion window's floor
# The tree stage pads early leaves on global-route figures, and fmeq_l3's
# routed clk_dsp sinks came up to 0.09 ns earlier than those (2.674 ns
# against a floor of 2.7). Plain figures on the extracted parasitics, so the
# derates are off until the constraints are read again. Each leaf net maps
# to its sinks under the floor. A level pads them where its settings ask.
proc early_leaves {} {
  unset_timing_derate
  set found [dict create]
  dict for {clock_name window} $::insertion_window {
    if {[lindex $window 0] <= 0.0} continue
    set floor [expr {[lindex $window 0] + $::insertion_margin + $::eco_floor_guard}]
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
      if {[string match */CLK_N [get_full_name $pin]] || [string match */GATE_N [get_full_name $pin]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival < $floor} {
        dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  read_sdc $::constraints(func)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $found
}

# One buffer ahead of the early sinks of each leaf, a small one for one or two
proc pad_early_leaves {} {
  set padded 0
  dict for {net_name pins} [early_leaves] {
    set cell [expr {[llength $pins] <= 2 ? $::floor_small_buffer : $::floor_buffer}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name eco_floor_$::eco_floor_count -net_name eco_floor_$::eco_floor_count
    incr ::eco_floor_count
    incr padded
    puts [format "eco: %d sinks of %s under the floor, one %s" [llength $pins] $net_name $cell]
  }
  return $padded
}
set eco_floor_count 0

# Long nets near the limit
# Sign-off's extraction reads some long nets well above ours: 0.757 ns at the
# end of a 520 um net of a buf_2, where ours gave 0.645 ns (layout of
# 91eef1e). Nets of at least eco_long_net um whose slowest sink lies above
# the limit less eco_long_net_margin are listed with their drivers.
proc long_nets_near_limit {} {
  set limit [expr {$::design_slew_limit * (100 - $::eco_long_net_margin) / 100.0}]
  set found [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
    if {[[$db_net getWire] getLength] < $::eco_long_net * [[ord::get_db_tech] getDbUnitsPerMicron]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} continue
    dict set found [get_full_name [get_cells -of_objects $driver]] 1
  }
  dict keys $found
}

# The next size up within a cell's function that the flow may use, or
# nothing for a register, a clock gate or the largest size
proc larger_cell {cell} {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_sequential] || ![regexp {^(.*)_([0-9]+)$} $master -> function size]} {
    return ""
  }
  set larger ""
  foreach candidate [get_lib_cells -quiet */${function}_*] {
    set candidate_name [get_name $candidate]
    if {![regexp {_([0-9]+)$} $candidate_name -> candidate_size]} continue
    if {$candidate_size <= $size || [get_property $candidate dont_use]} continue
    if {$larger eq "" || $candidate_size < $larger_size} {
      set larger $candidate_name
      set larger_size $candidate_size
    }
  }
  return $larger
}

# Drivers of long nets near the limit that can go one size up
proc long_net_drivers {} {
  set drivers {}
  foreach name [long_nets_near_limit] {
    if {[larger_cell [get_cells $name]] ne ""} {
      lappend drivers $name
    }
  }
  return $drivers
}

proc upsize_drivers {cells} {
  foreach name $cells {
    replace_cell [get_cells $name] [larger_cell [get_cells $name]]
  }
  llength $cells
}

# Parasitics of the slow and fast corners, extracted in this session
proc eco_extract {} {
  set folder [file dirname $::env(OUTPUT_DB)]/eco_spef
  file mkdir $folder
  foreach {corner rc scene} {ss_100C_1v60 max slow ff_n40C_1v95 min fast} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $folder/$corner.spef
    read_spef -corner $scene $folder/$corner.spef
  }
}

# One round of edits: design repair, setup and hold repair, legalization of
# new and resized cells, and new wires for every net whose cells changed or
# moved. Cells that were there keep their places.
proc eco_round {} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  # remove_fillers keeps the decap fillers, which are core cells, so new and
  # resized cells found room only in the fill_1 and fill_2 gaps (DPL-0036 on
  # fmeq's second round). The round's filler placement puts them back.
  set decaps 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::filler_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  puts "eco: $decaps decap fillers taken out"
  global_route -start_incremental
  if {$::eco_pad_floor} {
    puts "eco: [pad_early_leaves] early clock leaves padded"
  }
  puts "eco: [upsize_drivers [long_net_drivers]] drivers of long nets one size up"
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::eco_setup_target
  repair_timing -hold -hold_margin $::eco_hold_target
  # Only the cells locked here are set free again: taps and other cells that
  # came locked stay so. Freeing every locked cell let the repairs of a
  # second round move taps (sign-off's tap check, layout of d7bb3ea).
  # Resized cells stay free, so that a larger cell finds room.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # A new or resized cell can find no room among the held ones (DPL-0036
  # on the derivative's second pass). The held cells near every free cell
  # are then set free, and placement runs again.
  if {[catch {detailed_placement} message]} {
    puts "eco: placement among held cells failed ($message), neighbours of new and resized cells set free"
    set reach [expr {round($::eco_free_radius * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set new_cells {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend new_cells [$inst getLocation]
      }
    }
    set freed 0
    foreach inst $held {
      lassign [$inst getLocation] x y
      foreach location $new_cells {
        lassign $location new_x new_y
        if {abs($x - $new_x) < $reach && abs($y - $new_y) < $reach} {
          $inst setPlacementStatus PLACED
          incr freed
          break
        }
      }
    }
    puts "eco: $freed cells set free within $::eco_free_radius um of [llength $new_cells] new and resized cells"
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco: wires of $touched nets taken up"
  global_route -end_incremental -allow_congestion

  repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::antenna_margin
  filler_placement $::filler_masters
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt
}

# Rounds
# The first round times the routed stage's own SPEF. Rerouting after a round
# can leave a new slew miss (two pins at 0.757 ns after one round, commit
# 90f88f9), so each round is extracted again and timed, up to eco_rounds.
read_spef -corner slow $::env(SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(SPEF_DIR)/ff_n40C_1v95.spef
for {set round 0} {1} {incr round} {
  if {$round > 0} {
    eco_extract
  }
  lassign [eco_measure] setup_slack hold_slack limit_misses
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d slew and load misses" \
    $round $setup_slack $hold_slack $limit_misses]
  if {$setup_slack >= $eco_setup_target && $hold_slack >= $eco_hold_target && $limit_misses == 0} {
    puts "eco: nothing left to mend after $round rounds"
    break
  }
  if {$round == $eco_rounds} {
    puts "eco: misses remain after $eco_rounds rounds"
    break
  }
  eco_round
}

write_db $::env(OUTPUT_DB)
