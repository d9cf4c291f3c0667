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
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend sites [list [expr {$x_start + $column * $pitch - $group_width / 2}] [expr {$y_start + $row * $pitch}]]
  }
}

# Register pages
# A metal-only change to a register map rewires the read-data registers of
# a page and the muxes ahead of them, so more groups sit among them, on a
# finer grid over the registers' box and a margin round it for the muxes. Sites of the coarse grid inside that
# box give way to them.
set page_boxes {}
foreach page $spare_pages {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$page.register_read_data*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "spares: no read-data registers of $page"
  }
  set margin [expr {int($spare_page_margin * $dbu)}]
  set page_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  lappend page_boxes $page_box
  puts [format "spares: %s read data over (%.0f, %.0f) to (%.0f, %.0f)" $page \
    {*}[lmap value $page_box {expr {$value / double($dbu)}}]]
}
proc in_page {x y} {
  foreach box $::page_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set coarse {}
foreach site $sites {
  if {![in_page {*}$site]} {
    lappend coarse $site
  }
}
set sites $coarse
set page_pitch [expr {int($spare_page_pitch * $dbu)}]
set row_pitch [expr {int([[[lindex [$block getRows] 0] getSite] getHeight])}]
foreach box $page_boxes {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x <= $x1} {incr x $page_pitch} {
    for {set y $y0} {$y <= $y1} {incr y $page_pitch} {
      lappend sites [list [expr {$x - $group_width / 2}] [expr {$y0 + (($y - $y0) / $row_pitch) * $row_pitch}]]
    }
  }
}

set groups 0
set page_groups 0
set spare_insts {}
foreach site $sites {
  lassign $site x y
  if {[in_keep_out $x $y $group_width]} continue
  if {[in_page [expr {$x + $group_width / 2}] $y]} {
    incr page_groups
  }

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
puts [format "spare cells: %d groups of %d cells, %d of them at the register pages, %d cells, %.1f um2, pitch %.0f um and %.0f um" \
  $groups [expr {[llength $spare_cells] + 1}] $page_groups [llength $spare_insts] $spare_area $spare_pitch $spare_page_pitch]
puts [format "placed cells without taps: %d with the spare cells, %d without" $placed [expr {$placed - [llength $spare_insts]}]]
puts [format "standard-cell area: %.0f um2 with the spare cells, %.0f um2 without, macros %.0f um2, core %.0f um2" \
  $logic_area [expr {$logic_area - $spare_area}] $macro_area $core_area]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
