# Hand-off views of the final layout, one mode or corner a session
source flow/settings.tcl
set view $::env(VIEW)

if {$view eq "sdc"} {
  # Constraints of one mode at one corner, standalone
  # The corner is alone in its session, as at sign-off, because the SDC picks
  # its reference pin over all the corners that are loaded.
  set mode $::env(MODE)
  set corner $::env(CORNER)
  define_corners $corner
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_db $::env(INPUT_DB)
  set ::clock_tree_built 1
  read_sdc $constraints($mode)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  set raw_sdc $::env(OUTPUT).raw
  write_sdc -digits 4 $raw_sdc
  set channel [open $raw_sdc]
  set raw_lines [split [read $channel] \n]
  close $channel
  file delete $raw_sdc

  # Budgets at the mean arrival
  # The project's SDC counts these budgets from a reference pin, the register
  # nearest the mean clock arrival, which a chip's netlist does not have. The
  # timer takes that pin's late arrival for an input's -max delay and its
  # early arrival for -min. On outputs the derates on the two sides cancel
  # over the shared part of the tree, so the mean stands in there.
  set lines {}
  foreach line $raw_lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[regexp {^set_driving_cell } $line]} {
      regsub { -library \S+} $line {} line
    } elseif {[string match "*-reference_pin*" $line]} {
      set pattern {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\]) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*)$}
      if {![regexp $pattern $line -> command budget clock_option clock options pin_name ports]} {
        error "unparsed port delay: $line"
      }
      if {![info exists mean($clock)]} {
        set mean($clock) [mean_clock_arrival $clock]
        with_output_to_variable report { report_arrival -digits 6 [get_pins $pin_name] }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early($clock) late($clock)]} {
          error "no rising arrival of $clock at $pin_name: $report"
        }
        set reference($clock) $pin_name
      }
      set side [expr {[string match "* -min *" " $options "] ? "min" : "max"}]
      if {$command eq "set_input_delay"} {
        set delay [expr {$budget + ($side eq "max" ? $late($clock) : $early($clock))}]
      } else {
        set delay [expr {$budget - $mean($clock)}]
      }
      set line [format "%s %.4f %s %s%s" $command $delay $clock_option $options $ports]
    }
    lappend lines $line
  }

  set channel [open $::env(OUTPUT) w]
  puts $channel "# fmeq, $mode mode at $corner, from the final layout"
  foreach clock [lsort [array names mean]] {
    puts $channel [format "# mean arrival of %s at %s: %.4f ns, at %s early %.4f late %.4f" \
      $clock $corner $mean($clock) $reference($clock) $early($clock) $late($clock)]
  }
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $::env(OUTPUT) with [array size mean] mean arrivals"

} elseif {$view eq "merge"} {
  # One file for the mode
  # It takes the slow corner's -max delays and the fast corner's -min delays,
  # which are exact where setup and hold bind. Every other line must be the
  # same in both.
  set mode $::env(MODE)
  foreach side {slow fast} {
    set channel [open $::env(SDC_[string toupper $side])]
    set text($side) [split [read $channel] \n]
    close $channel
  }
  if {[llength $text(slow)] != [llength $text(fast)]} {
    error "the corners' SDC files differ in length"
  }
  set lines [list "# fmeq, $mode mode, from the final layout"]
  foreach slow_line $text(slow) fast_line $text(fast) {
    if {[regexp {^# fmeq,} $slow_line]} continue
    if {[regexp {^# mean arrival} $slow_line]} {
      lappend lines $slow_line $fast_line
    } elseif {[regexp {^set_(input|output)_delay } $slow_line]
              && [regsub {^(\S+) \S+} $slow_line {\1}] eq [regsub {^(\S+) \S+} $fast_line {\1}]} {
      lappend lines [expr {[string match "* -min *" $slow_line] ? $fast_line : $slow_line}]
    } elseif {$slow_line eq $fast_line} {
      lappend lines $slow_line
    } else {
      error "the corners differ beyond port delays: $slow_line"
    }
  }
  set channel [open $::env(OUTPUT) w]
  puts $channel [join $lines \n]
  close $channel

} elseif {$view eq "liberty"} {
  set corner $::env(CORNER)
  define_corners $corner
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_db $::env(INPUT_DB)

  # The view's constraints carry no driving cell, since the port's driver
  # would be counted into every arc of the view.
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(SPEF)
  write_timing_model -library_name $::env(LIBRARY) $::env(OUTPUT)

} elseif {$view eq "netlist"} {
  # Every cell stays in, taps and fillers too, since the chip's LVS
  # extracts the decap cells' devices.
  read_db $::env(INPUT_DB)
  write_verilog -include_pwr_gnd $::env(OUTPUT)

} else {
  error "unknown view $view"
}
