# Diodes at the pins that the plain antenna check fails
# The router's check passed the decimator history macro's web0 on fmeq_l3,
# where OpenROAD's check and sign-off read a met3 side-area ratio of 410 to
# 419 against 400. Each pin named in that check's report gets a diode
# beside it, and only its net is routed again. With no pin named, the
# database goes on as it is.
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $constraints(func)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pins over a limit
set pins {}
set pin ""
set report [open $::env(ANTENNA_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match "*VIOLATED*" $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
    lappend pins $pin
  }
}
close $report
puts "antenna: [llength $pins] pins over a limit"

if {[llength $pins]} {
  # Decap fillers are core cells, which remove_fillers keeps
  remove_fillers
  foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental

  # One diode beside each pin, on the pin's net
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diodes {}
  set nets {}
  foreach name $pins {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master antenna_diode_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    lappend nets $net
    puts "antenna: diode [$diode getName] on [$net getName] at $name"
  }

  # Only the diodes move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach diode $diodes {
    puts "antenna: [$diode getName] placed at [$diode getLocation]"
  }

  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(REPORTS)/antenna_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS)/antenna_antennas.rpt
}

write_db $::env(OUTPUT_DB)
