# Die, macros, pins, blockages and taps
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# Core size
# Scan flops replace the plain ones after this step, and taps come after the
# die exists, so both are counted ahead to hold the utilization of the
# scan-inserted netlist.
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [$db findMaster [regsub {__(df|edf)} [$master getName] {__s\1}]]
  if {[regexp {__(dfxtp|dfrtp|dfstp|dfrtn)_} [$master getName]] && $twin ne "NULL"
      && ![regexp {^u_(dsp|aud)_clock\.} [$inst getName]]} {
    set cell_area [expr {$cell_area + [master_area $twin] - [master_area $master]}]
  }
}
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
set cell_area [expr {$cell_area + $scan_chains * [master_area $and_master]}]

set tap_share [expr {[master_area [$db findMaster $tap_master]] / (2.0 * $tap_distance * $row_height)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $core_utilization}]]

# Frozen outline
# Later RTL keeps the outline of the freeze. The rows and sites then trim the
# core as before, so the die and every row stay where they were. A
# derivative before its own freeze takes the core derived above.
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
puts [format "floorplan: core %.1f x %.1f um, %.1f%% utilization at the start" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_width * $core_height) + 100.0 * $tap_share}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

# Macro placement
# Data run west to east. The settings' plan puts each macro in a column and
# a row. North and south rows lie along the core edges, the middle row is
# centred on the core, and the upper and lower rows stack two macros about
# the middle with a channel between them. Top edges sit 0.8 um above a
# multiple of 6.9 um, which is known to route cleanly beside these macros on
# this kit.
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

set west_x [expr {ceil(($core_left + $macro_side_margin) / $site_width) * $site_width}]
set east_x [expr {floor(($core_right - $macro_side_margin - $sram_width) / $site_width) * $site_width}]
set column_x [list $west_x \
  [expr {ceil(($west_x + $sram_width + $macro_channel) / $site_width) * $site_width}] \
  [expr {floor(($east_x - $macro_channel - $sram_width) / $site_width) * $site_width}] \
  $east_x]
proc grid_top {top} {
  expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}
}
set row_y(north) [expr {floor(($core_top - $macro_edge_margin - 0.8) / 6.9) * 6.9 + 0.8 - $sram_height}]
set row_y(south) [expr {ceil(($core_bottom + $macro_edge_margin + $sram_height - 0.8) / 6.9) * 6.9 + 0.8 - $sram_height}]
set row_y(middle) [expr {[grid_top [expr {$core_middle + $sram_height / 2}]] - $sram_height}]
set row_y(upper) [expr {ceil(($core_middle + $macro_channel / 2 + $sram_height - 0.8) / 6.9) * 6.9 + 0.8 - $sram_height}]
set row_y(lower) [expr {floor(($core_middle - $macro_channel / 2 - 0.8) / 6.9) * 6.9 + 0.8 - $sram_height}]

# Macros are found by their wrapper's place in the hierarchy
set placed 0
foreach {pattern column row orientation} $macro_plan {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] == 0} continue
  if {[llength $found] > 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  place_macro -macro_name [lindex $found 0] -location [list [lindex $column_x $column] $row_y($row)] \
    -orientation $orientation
  incr placed
}
if {$placed != [llength $macros]} {
  error "floorplan: [llength $macros] macros, $placed placed"
}

# Halos and channels
# Rows are cut back around every macro by the halo, which keeps cells off its
# pins and leaves a routing ring. Soft blockages over the channels between
# neighbouring macros keep the placer from filling them, since global
# routing overflows at their mouths otherwise.
set channel_limit [expr {round($channel_block_limit * $dbu)}]
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    set low_y [expr {max([$a yMin], [$b yMin])}]
    set high_y [expr {min([$a yMax], [$b yMax])}]
    set low_x [expr {max([$a xMin], [$b xMin])}]
    set high_x [expr {min([$a xMax], [$b xMax])}]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {$high_y > $low_y && $gap_x > 0 && $gap_x < $channel_limit} {
      set channel [odb::dbBlockage_create $block [expr {min([$a xMax], [$b xMax])}] $low_y \
        [expr {max([$a xMin], [$b xMin])}] $high_y]
      $channel setSoft
    } elseif {$high_x > $low_x && $gap_y > 0 && $gap_y < $channel_limit} {
      set channel [odb::dbBlockage_create $block $low_x [expr {min([$a yMax], [$b yMax])}] \
        $high_x [expr {max([$a yMin], [$b yMin])}]]
      $channel setSoft
    }
  }
}

# Pins
# Baseband enters mid-west, MPX leaves in the north half of the east edge and
# audio in the south half, AHB is on the north edge with the clocks and resets
# in its middle, and scan and test are on the south edge.
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set clock_pins {clk_dsp clk_aud hclk scan_clk rst_dsp_n rst_aud_n}

# A macro at the middle of the west edge splits the baseband pins, antenna
# A above it and antenna B with bb_valid below.
set west_block {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < ($core_left + 2 * $macro_side_margin) * $dbu && [$box yMin] < $middle_y * $dbu
      && [$box yMax] > $middle_y * $dbu} {
    set west_block [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $west_block]} {
  lassign $west_block block_bottom block_top
  set antenna_a {}
  set antenna_b {bb_valid}
  for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit >= 32} {
      lappend antenna_a "bb_data\[$bit\]"
    } else {
      lappend antenna_b "bb_data\[$bit\]"
    }
  }
  set_io_pin_constraint -pin_names [get_ports $antenna_a] \
    -region left:[expr {$block_top + $macro_halo}]-[expr {$block_top + $macro_halo + 200}]
  set_io_pin_constraint -pin_names [get_ports $antenna_b] \
    -region left:[expr {$block_bottom - $macro_halo - 200}]-[expr {$block_bottom - $macro_halo}]
} else {
  set_io_pin_constraint -pin_names [get_ports {bb_data* bb_valid}] \
    -region left:[expr {$middle_y - 400}]-[expr {$middle_y + 400}]
}
set_io_pin_constraint -pin_names [get_ports {mpx_data* mpx_valid}] \
  -region right:[expr {$middle_y + 100}]-[expr {$die_height - 100}]
set_io_pin_constraint -pin_names [get_ports {aud_data* aud_valid}] \
  -region right:100-[expr {$middle_y - 100}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] -group -order \
  -region top:[expr {$middle_x - 60}]-[expr {$middle_x + 60}]
set_io_pin_constraint -pin_names [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn hreadyout hresp hrdata*}] \
  -region top:100-[expr {$die_width - 100}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode test_occ_sel* scan_in* scan_out*}] \
  -region bottom:100-[expr {$die_width - 100}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT_DB)
