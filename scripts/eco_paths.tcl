# Slack through the spare cells that a metal-only change put to use, in one
# mode at one corner
source scripts/corner_session.tcl
read_spef $::env(SPEF)

# Spares in use
# A spare is in use when one of its inputs has left its group's tie net.
# Its output pin carries every path through it, and the register pin it
# drives carries the end of that path.
proc tie_net {name} {
  expr {[string match spare_*_low $name] || [string match spare_*_high $name]}
}

set output [open $::env(OUTPUT) w]
puts $output "mode\tcorner\tpin\tsetup\thold"
set count 0
foreach cell [get_cells spare_*] {
  set used 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![tie_net [get_full_name $net]]} {
      set used 1
    }
  }
  if {!$used} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pins [list $pin]
    set net [get_nets -quiet -of_objects $pin]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![string match spare_* [get_full_name [get_cells -of_objects $load]]]} {
        lappend pins $load
      }
    }
    foreach timed $pins {
      puts $output [format "%s\t%s\t%s\t%s\t%s" $mode $corner [get_full_name $timed] \
        [get_property $timed slack_max] [get_property $timed slack_min]]
      incr count
    }
  }
}
close $output
puts "$count pins written to $::env(OUTPUT)"
