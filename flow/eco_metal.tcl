# Metal-only change on release 1.1's routed database: REVISION at 0x40
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $constraints(func)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS)/eco_metal.txt w]

proc note {line} {
  puts "eco: $line"
  puts $::report $line
}

# Cells of the start
# Every cell's master, place, orientation and status, so that the stage can
# show at its end that nothing below metal changed.
proc cell_table {} {
  set table [dict create]
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set start_cells [cell_table]

# Logic to join
# The offset decode reads the clk_dsp target's address register, whose bits
# 5:0 are the word offset, and each REVISION bit enters its read-data
# register ahead of the D pin.
proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance in um between two cells or points
proc distance {a b} {
  if {[llength $a] == 1} {
    set a [location $a]
  }
  if {[llength $b] == 1} {
    set b [location $b]
  }
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc centre {args} {
  set x 0
  set y 0
  foreach item $args {
    if {[llength $item] == 1} {
      set item [location $item]
    }
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# A buffer's or mux's reach grows with its drive size (the _N of its name).
# Other gates have series stacks, so they get one unit whatever their size.
proc reach {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|clkbuf|mux2)_([0-9]+)$} $master -> function size]} {
    set size 1
  }
  expr {$::eco_reach * $size}
}

# The net of a register output and every copy of it made by repair buffers
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || ![string match *__*buf_* [$master getName]]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

foreach bit {0 1 2 3 4 5} {
  set address_register($bit) [find_register "^u_ahb\\.u_dsp_target\\.address\\\\?\\\[$bit\\\\?\\\]\\\$"]
  set address_copies($bit) [copies [[$address_register($bit) findITerm Q] getNet]]
}

# REVISION bits that need a gate: the release fields' ones, and every bit
# of the metal revision, which takes its value from a tie output. The
# environment can set another metal revision, for a copy with a bit on the
# wrong tie.
if {[info exists ::env(METAL_REVISION)]} {
  set metal_revision $::env(METAL_REVISION)
}
set revision_value [expr {($revision_major << 12) | ($revision_minor << 8) | ($metal_revision << $metal_revision_lsb)}]
set revision_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set metal_bit [expr {$bit >= $metal_revision_lsb && $bit < $metal_revision_lsb + 4}]
  if {$metal_bit || (($revision_value >> $bit) & 1)} {
    lappend revision_bits $bit
  }
}
foreach bit $revision_bits {
  set data_register($bit) [find_register "^u_dsp_registers\\.register_read_data\\\\?\\\[$bit\\\\?\\\]\\\$"]
  set old_data($bit) [[$data_register($bit) findITerm D] getNet]
  set data_driver($bit) [driver $old_data($bit)]
}
note [format "REVISION value 0x%08X, gated bits %s" $revision_value $revision_bits]

# Spare cells
set used_spares {}
proc free_spares {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master_name
        && [lsearch -exact $::used_spares $inst] < 0} {
      lappend found $inst
    }
  }
  return $found
}

proc take_spare {inst why} {
  lappend ::used_spares $inst
  note "spare [$inst getName] ([[$inst getMaster] getName]) $why"
  return $inst
}

proc nearest_spare {master_name point why} {
  set best ""
  foreach inst [free_spares $master_name] {
    set length [distance $inst $point]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master_name"
  }
  take_spare $best [format "%s, %.1f um away" $why $best_length]
}

# Repeaters: a free buf_4, whose input load is half an inv_2's
proc free_repeaters {} {
  lmap buffer [free_spares sky130_fd_sc_hd__buf_4] {list $buffer}
}

# Ways to bring a bit's old data to a free mux and the mux's output to the
# register, each end within the reach of the cell that drives it, as
# {repeaters length mux repeater}, direct ways first and each kind by length
proc bit_options {bit} {
  set driver $::data_driver($bit)
  set register $::data_register($bit)
  set direct {}
  set repeated {}
  set muxes [free_spares sky130_fd_sc_hd__mux2_2]
  foreach mux $muxes {
    set out [distance $mux $register]
    if {$out > [reach $mux]} continue
    set in [distance $driver $mux]
    if {$in <= [reach $driver]} {
      lappend direct [list 0 [expr {$in + $out}] $mux {}]
    }
    foreach repeater [free_repeaters] {
      set first [distance $driver [lindex $repeater 0]]
      set last [lindex $repeater end]
      set hop [distance $last $mux]
      if {$first <= [reach $driver] && $hop <= [reach $last]} {
        lappend repeated [list [llength $repeater] [expr {$first + $hop + $out}] $mux $repeater]
      }
    }
  }
  concat [lsort -real -index 1 $direct] [lsort -real -index 1 $repeated]
}

# The first way for every bit that shares no spare, searched depth first
proc assign_bits {bits taken} {
  if {![llength $bits]} {
    return [list]
  }
  set bit [lindex $bits 0]
  foreach option $::options($bit) {
    set cells [list [lindex $option 2] {*}[lindex $option 3]]
    set clash 0
    foreach cell $cells {
      if {[lsearch -exact $taken $cell] >= 0} {
        set clash 1
      }
    }
    if {$clash} continue
    set rest [assign_bits [lrange $bits 1 end] [concat $taken $cells]]
    if {$rest ne "none"} {
      return [concat [list [list $bit $option]] $rest]
    }
  }
  return none
}

# Read-data muxes
# The old read data comes from the read mux's output buffers, most of them
# buf_1 sized for the short hop to the register. A bit whose driver reaches
# no free mux gets its old data through a spare repeater within reach.
# Bits with the fewest ways choose first.
foreach bit $revision_bits {
  set options($bit) [bit_options $bit]
  set direct [llength [lsearch -all -index 0 $options($bit) 0]]
  note "bit $bit: $direct direct ways, [expr {[llength $options($bit)] - $direct}] through a repeater"
}
set order [lmap entry [lsort -integer -index 0 [lmap bit $revision_bits {list [llength $options($bit)] $bit}]] {
  lindex $entry 1
}]
set assignment [assign_bits $order {}]
if {$assignment eq "none"} {
  error "eco: no spare muxes within reach of every bit"
}
foreach entry $assignment {
  lassign $entry bit option
  set mux($bit) [lindex $option 2]
  set repeater($bit) [lindex $option 3]
  set source $data_driver($bit)
  foreach cell $repeater($bit) {
    take_spare $cell [format "repeats bit %d's old data, %.1f um from %s" $bit [distance $source $cell] [$source getName]]
    set source $cell
  }
  take_spare $mux($bit) [format "selects bit %d, %.1f um from %s and %.1f um from its register" $bit \
    [distance $source $mux($bit)] [$source getName] [distance $mux($bit) $data_register($bit)]]
}

# Offset decode
# select_n is low for word offset 0x10: address bits 3:0 and 5 low, 4 high.
# The gates sit by the read mux, whose own decode takes buffered copies of
# the address bits there. A nor2 has a weak rise, so each drives only a gate
# of its own group, and a buffer or a nand2 drives every net between groups.
proc nearest_group {point masters why} {
  set best ""
  foreach tie [$::block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$tie getName] -> group]} continue
    set cells {}
    foreach master_name $masters {
      set cell ""
      foreach inst [free_spares $master_name] {
        if {[string match spare_${group}_* [$inst getName]] && [lsearch -exact $cells $inst] < 0} {
          set cell $inst
          break
        }
      }
      if {$cell eq ""} break
      lappend cells $cell
    }
    if {[llength $cells] != [llength $masters]} continue
    set length [distance $tie $point]
    if {$best eq "" || $length < $best_length} {
      set best $cells
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco: no spare group with $masters free"
  }
  foreach cell $best {
    take_spare $cell [format "%s, %.1f um away" $why $best_length]
  }
  return $best
}

set decode_point [centre {*}[lmap bit $revision_bits {set data_driver($bit)}]]
lassign [nearest_group $decode_point {sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nand2_2} \
  "decodes address bits 1:0 and joins bits 3:0"] nor_low nand_low
lassign [nearest_group $decode_point {sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__buf_4} \
  "decodes address bits 3:2"] nor_high high_buffer
lassign [nearest_group $decode_point {sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__buf_4} \
  "adds address bits 5 and 4"] nor_top nand_select select_root

# Select buffers
# The decode's own buffer drives one buffer for each eco_select_fanout
# muxes, taken in order from west to east.
set muxes [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} [lmap bit $revision_bits {set mux($bit)}]]
set select_groups {}
for {set index 0} {$index < [llength $muxes]} {incr index $eco_select_fanout} {
  lappend select_groups [lrange $muxes $index [expr {$index + $eco_select_fanout - 1}]]
}
set select_buffers {}
foreach group $select_groups {
  lappend select_buffers [nearest_spare sky130_fd_sc_hd__buf_4 [centre {*}$group] \
    "drives the selects of [join [lmap item $group {$item getName}] {, }]"]
}

# The copy of an address bit whose nearest pin lies closest to a spare,
# among those whose driver's reach is at least twice that, since the copy
# already has wire of its own
proc address_net {bit spare} {
  set best ""
  set fallback ""
  foreach net $::address_copies($bit) {
    set length ""
    foreach iterm [$net getITerms] {
      set pin_length [distance $spare [$iterm getInst]]
      if {$length eq "" || $pin_length < $length} {
        set length $pin_length
      }
    }
    if {$fallback eq "" || $length < $fallback_length} {
      set fallback $net
      set fallback_length $length
    }
    if {2 * $length > [reach [driver $net]]} continue
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    set best $fallback
    set best_length $fallback_length
  }
  note [format "address bit %d for %s from %s, driven by %s, %.1f um away" $bit [$spare getName] \
    [$best getName] [[driver $best] getName] $best_length]
  return $best
}

# Connections
# A spare input leaves its group's tie net for the new net. Spares and their
# tie nets are dont_touch, which each edit lifts for a moment.
set new_nets {}
set touched_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    note "break [$inst getName]/$pin from [$old getName]"
    lappend ::touched_nets $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  note "make [$inst getName]/$pin to [$net getName]"
  lappend ::touched_nets $net
}

proc group_tie {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  $::block findInst spare_${group}_tie
}

source flow/route_layers.tcl
global_route -start_incremental

set offset_low_zero [new_net eco_revision_offset_low_zero]
set offset_high_zero [new_net eco_revision_offset_high_zero]
set offset_high_zero_buffered [new_net eco_revision_offset_high_zero_buffered]
set offset_low_nonzero [new_net eco_revision_offset_low_nonzero]
set offset_upper [new_net eco_revision_offset_upper]
set select_n [new_net eco_revision_select_n]

join_pin $nor_low A [address_net 0 $nor_low]
join_pin $nor_low B [address_net 1 $nor_low]
join_pin $nor_low Y $offset_low_zero
join_pin $nor_high A [address_net 2 $nor_high]
join_pin $nor_high B [address_net 3 $nor_high]
join_pin $nor_high Y $offset_high_zero
join_pin $high_buffer A $offset_high_zero
join_pin $high_buffer X $offset_high_zero_buffered
join_pin $nand_low A $offset_low_zero
join_pin $nand_low B $offset_high_zero_buffered
join_pin $nand_low Y $offset_low_nonzero
join_pin $nor_top A $offset_low_nonzero
join_pin $nor_top B [address_net 5 $nor_top]
join_pin $nor_top Y $offset_upper
join_pin $nand_select A $offset_upper
join_pin $nand_select B [address_net 4 $nand_select]
join_pin $nand_select Y $select_n
set select_n_root [new_net eco_revision_select_n_root]
join_pin $select_root A $select_n
join_pin $select_root X $select_n_root
set index 0
foreach buffer $select_buffers group $select_groups {
  set select_n_buffered($index) [new_net eco_revision_select_n_$index]
  join_pin $buffer A $select_n_root
  join_pin $buffer X $select_n_buffered($index)
  foreach item $group {
    set select_net($item) $select_n_buffered($index)
  }
  incr index
}

# Read data
# The page reads zero at offset 0x10 without the change, so the mux gives
# the tie's value there and the old read data everywhere else.
foreach bit $revision_bits {
  set tie [group_tie $mux($bit)]
  if {($revision_value >> $bit) & 1} {
    set tie_pin HI
  } else {
    set tie_pin LO
  }
  set tie_net [[$tie findITerm $tie_pin] getNet]
  if {$tie_net eq "NULL"} {
    set tie_net [new_net [regsub {_tie$} [$tie getName] {_high}]]
    join_pin $tie $tie_pin $tie_net
  }
  set revision_data [new_net eco_revision_data_$bit]
  if {$repeater($bit) ne ""} {
    set repeated $old_data($bit)
    set stage 0
    foreach cell $repeater($bit) {
      set output [expr {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__buf_4" ? "X" : "Y"}]
      set next [new_net eco_revision_old_data_${bit}_$stage]
      join_pin $cell A $repeated
      join_pin $cell $output $next
      set repeated $next
      incr stage
    }
    join_pin $mux($bit) A1 $repeated
  } else {
    join_pin $mux($bit) A1 $old_data($bit)
  }
  join_pin $mux($bit) S $select_net($mux($bit))
  join_pin $mux($bit) A0 $tie_net
  join_pin $data_register($bit) D $revision_data
  join_pin $mux($bit) X $revision_data
  note "bit $bit: [$mux($bit) getName] takes $tie_pin of [$tie getName]"
}

# A copy that also resizes a cell, which sign-off's frozen check must fail
if {[info exists ::env(ECO_RESIZE)]} {
  set resized [lindex $select_buffers 0]
  $resized setDoNotTouch 0
  $resized swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  $resized setDoNotTouch 1
  note "resized [$resized getName] to sky130_fd_sc_hd__buf_8"
}

# Tie nets stay dont_touch
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]] || [string match spare_*_high [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Spares left
# A spare is free while every input is on its group's low tie net. The
# count is given for each quarter of the core, by the place of the group.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> group]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  lassign [location [$block findInst spare_${group}_tie]] x y
  set quarter [expr {$y >= $middle_y ? "north" : "south"}]-[expr {$x >= $middle_x ? "east" : "west"}]
  set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  dict incr spare_count [list $quarter $master [expr {$free ? "free" : "used"}]]
  dict set spare_groups $quarter $group 1
}
foreach quarter {north-west north-east south-west south-east} {
  set line "spares in the $quarter quarter: [dict size [dict get $spare_groups $quarter]] groups"
  foreach master {inv_2 nand2_2 nor2_2 mux2_2 buf_4} {
    set free [expr {[dict exists $spare_count [list $quarter $master free]] ? [dict get $spare_count [list $quarter $master free]] : 0}]
    set used [expr {[dict exists $spare_count [list $quarter $master used]] ? [dict get $spare_count [list $quarter $master used]] : 0}]
    append line ", $master $free free $used used"
  }
  note $line
}

# Routing
# Only the nets whose pins changed lose their wires. Cells are not placed
# again, and fillers stay, since no cell may move.
set touched_nets [lsort -unique $touched_nets]
set taken_up 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken_up
  }
}
note "wires of $taken_up nets taken up, [llength $new_nets] new nets, [llength $touched_nets] nets to route"
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(REPORTS)/eco_metal_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_metal_antennas.rpt

# Cells against the start
set end_cells [cell_table]
set cell_changes 0
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    note "cell removed: $name"
    incr cell_changes
  } elseif {[dict get $end_cells $name] ne $entry} {
    note "cell changed: $name from $entry to [dict get $end_cells $name]"
    incr cell_changes
  }
}
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} {
    note "cell added: $name"
    incr cell_changes
  }
}
note "cells added, removed, moved or resized: $cell_changes"

# New and changed nets
# Driver, loads and routed length of every net that the change made or
# rewired
foreach net $touched_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  note [format "net %s: driver %s, %d loads, routed %.1f um, loads %s" [$net getName] $driver \
    [llength $loads] $length [join $loads " "]]
}

# The database and DEF are written before the extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
if {[info exists ::env(OUTPUT_NETLIST)]} {
  write_verilog -remove_cells [list $tap_master {*}$filler_masters] $::env(OUTPUT_NETLIST)
}

# Slew on the rewired nets
# Every pin of the nets above is held to the design limit less the repair
# margin at the slow corner, on parasitics extracted here.
set spef_folder [file dirname $::env(OUTPUT_DB)]/eco_metal_spef
file mkdir $spef_folder
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $spef_folder/ss_100C_1v60.spef
read_spef -corner slow $spef_folder/ss_100C_1v60.spef
set slew_limit [expr {$design_slew_limit * (100 - $slew_margin) / 100.0}]
set slew_misses 0
set worst_slew 0.0
foreach net $touched_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_limit} {
      note [format "slew %.3f ns at %s, above %.3f ns" $slew [get_full_name $pin] $slew_limit]
      incr slew_misses
    }
  }
}
note [format "worst slew on the rewired nets %.3f ns at ss, %d pins above %.3f ns" $worst_slew $slew_misses $slew_limit]
note [format "worst slack at ss in func mode: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
close $report

if {$cell_changes != 0} {
  error "eco: $cell_changes cells differ from the start"
}
if {$slew_misses != 0} {
  error "eco: $slew_misses pins of rewired nets above the slew limit"
}
