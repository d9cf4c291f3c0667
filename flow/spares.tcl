# Spare-cell groups over the standard-cell area
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Keep-outs
# Groups stay clear of every macro by its halo and one spare pitch's worth of
# channel, so that the channels between the SRAMs keep their routing room.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {int(($macro_halo + $spare_clearance) * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_keep_out {x y width} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Group sites
# Groups sit on a square grid of spare_pitch, centred in the core, with the
# first and last row and column half a pitch in from the core's edge.
set core [$block getCoreArea]
set pitch [expr {int($spare_pitch * $dbu)}]
set columns [expr {int(([$core dx]) / $pitch)}]
set rows [expr {int(([$core dy]) / $pitch)}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

set group_width 0
foreach master_name [list $spare_tie {*}$spare_cells] {
  set group_width [expr {$group_width + [[[ord::get_db] findMaster $master_name] getWidth]}]
}
set group_width [expr {$group_width + 2 * int($dbu)}]

# Groups
# Each group has one tie cell whose low output holds every input of the
# group, so any gate can be taken into a metal fix. The cells are marked
# dont_touch, which keeps repair from removing or resizing them.
set groups 0
set spare_insts {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x_start + $column * $pitch - $group_width / 2}]
    set y [expr {$y_start + $row * $pitch}]
    if {[in_keep_out $x $y $group_width]} continue

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_${groups}_tie]
    set tie_net [odb::dbNet_create $block spare_${groups}_low]
    [$tie findITerm LO] connect $tie_net
    lappend spare_insts $tie
    set cell_x $x
    $tie setLocation $cell_x $y
    $tie setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$tie getMaster] getWidth] + int($dbu)}]

    set index 0
    foreach master_name $spare_cells {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${groups}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend spare_insts $inst
      incr index
    }
    incr groups
  }
}

set spare_area 0.0
foreach inst $spare_insts {
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

# Legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Counts
set placed 0
set logic_area 0.0
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] eq $tap_master} continue
  incr placed
  set logic_area [expr {$logic_area + $area}]
}
puts [format "spare cells: %d groups of %d cells, %d cells, %.1f um2, pitch %.0f um" \
  $groups [expr {[llength $spare_cells] + 1}] [llength $spare_insts] $spare_area $spare_pitch]
puts [format "placed cells without taps: %d with the spare cells, %d without" $placed [expr {$placed - [llength $spare_insts]}]]
puts [format "standard-cell area: %.0f um2 with the spare cells, %.0f um2 without, macros %.0f um2, core %.0f um2" \
  $logic_area [expr {$logic_area - $spare_area}] $macro_area $core_area]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
