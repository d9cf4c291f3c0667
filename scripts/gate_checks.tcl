# Clock-gating checks of every clock gate in one mode at one corner
source scripts/corner_session.tcl
read_spef $::env(SPEF)

# Setup and hold slack at each gate's enable pin, with the derates on. A
# slack of INF is a gate whose enable no timed path reaches in this mode.
set output [open $::env(OUTPUT) w]
puts $output "mode\tcorner\tgate\tcell\tsetup\thold"
set count 0
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  set pin [get_pins [get_full_name $gate]/GATE]
  puts $output [format "%s\t%s\t%s\t%s\t%s\t%s" $mode $corner [get_full_name $gate] \
    [get_property $gate ref_name] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}

# The fast root's gate is a latch and a NAND, whose check sits at the NAND's
# enable input
if {[llength $fast_root_cells]} {
  set gate [get_cells $fast_root_prefix.u_clock_nand]
  set pin [get_pins $fast_root_prefix.u_clock_nand/B]
  puts $output [format "%s\t%s\t%s\t%s\t%s\t%s" $mode $corner [get_full_name $gate] \
    [get_property $gate ref_name] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
close $output
puts "$count clock gates written to $::env(OUTPUT)"
