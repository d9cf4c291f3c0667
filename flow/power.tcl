# Power grid
source flow/setup.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# met4 straps are sparse because met4 is the top signal layer. met5 carries
# only the grid, so its straps are wide and dense, and they become the block's
# supply pins, fed at their west and east ends.
define_pdn_grid -name core -voltage_domains Core -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each macro's supply ring is on met4 inside its outline, and the met5 straps
# that cross it drop onto that ring.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply feed points
# The grid is fed at the west and east ends of every met5 strap, where the chip
# grid meets the block. The points are listed for the IR-drop sources.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set feeds [open $::env(OUTPUT_FEEDS) w]
foreach net_name {VDD VSS} {
  set ends [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[dict exists $ends $y]} {
        lassign [dict get $ends $y] west east
      } else {
        lassign {1e15 -1e15} west east
      }
      dict set ends $y [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
    }
  }
  dict for {y span} $ends {
    lassign $span west east
    if {$west > [$core_box xMin] || $east < [$core_box xMax]} continue
    puts $feeds [format "%s %.3f %.3f" $net_name [expr {$west / double($dbu)}] [expr {$y / double($dbu)}]]
    puts $feeds [format "%s %.3f %.3f" $net_name [expr {$east / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $feeds

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
