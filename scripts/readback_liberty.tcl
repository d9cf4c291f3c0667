# Timing view of the block, read as a cell in a chip's timer
# Each view is read in a session of its own, since a timer that holds several
# libraries with the same cell pairs their arcs as early and late views.
set failures {}
set first_library ""

foreach path $::env(LIBS) {
  read_liberty $path
  set library [file rootname [file tail $path]]
  set cell [get_lib_cells -quiet $library/fmeq]
  if {![llength $cell]} {
    lappend failures "$path has no cell fmeq in a library named $library"
    continue
  }
  if {$first_library eq ""} {
    set first_library $library
  }

  set bits 0
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
        incr bits
      }
      $members finish
      lappend ports [list [$port name] [get_property $port direction] [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
    } else {
      incr bits
      lappend ports [list [$port name] [get_property $port direction] "" ""]
    }
  }
  $iterator finish
  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  if {$arcs == 0} {
    lappend failures "$library has no timing arcs"
  }
  puts "readback liberty $library cell fmeq pins $bits arcs $arcs"
  if {$library eq $first_library} {
    set wrapper_ports $ports
  }
}

# The view in a chip netlist
# A wrapper instantiates the block with every port tied to a port of its own,
# and one input and one output path through the block's arcs are timed.
if {[info exists wrapper_ports]} {
  set wrapper [file join $::env(WORK) fmeq_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module fmeq_wrapper ([join [lmap port $wrapper_ports {lindex $port 0}] {, }]);"
  foreach port $wrapper_ports {
    lassign $port name direction msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    puts $channel "  [expr {$direction eq "input" ? "input" : "output"}] $range$name;"
  }
  puts $channel "  fmeq u_fmeq ([join [lmap port $wrapper_ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper
  link_design fmeq_wrapper
  if {[string match fmeq_shift_* $first_library]} {
    lassign {scan_clk 50.0 scan_in[0] 20.0 scan_out[0] 20.0} clock period input input_delay output output_delay
  } else {
    lassign {clk_dsp 13.333 bb_valid 6.0 mpx_valid 5.3} clock period input input_delay output output_delay
  }
  create_clock -name $clock -period $period [get_ports $clock]
  set_input_delay $input_delay -clock $clock [get_ports $input]
  set_output_delay $output_delay -clock $clock [get_ports $output]
  report_checks -from [get_ports $input] -format full_clock
  report_checks -to [get_ports $output] -format full_clock
  foreach {side port} [list -from $input -to $output] {
    set paths [find_timing_paths $side [get_ports $port]]
    if {![llength $paths]} {
      lappend failures "no path through the cell's arcs at $port"
    } else {
      puts [format "wrapper path %s %s slack %.3f" $clock $port [get_property [lindex $paths 0] slack]]
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
