# Abstract LEF of the block, read as a chip's floorplan reads it
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster fmeq]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL no macro fmeq in $::env(LEF)"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set failures {}

# Die from the DEF header
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $channel
if {![info exists x1]} {
  lappend failures "no DIEAREA in $::env(DEF)"
} elseif {abs(($x1 - $x0) / double($units) - $width) > 0.001 || abs(($y1 - $y0) / double($units) - $height) > 0.001} {
  lappend failures "size $width x $height is not the die of the DEF"
}

# Edges from the floorplan document, first match wins
set edge_rules {
  bb_*        west
  mpx_*       east
  aud_*       east
  clk_*       north
  hclk        north
  scan_clk    north
  rst_*       north
  h*          north
  scan_en     south
  test_*      south
  scan_in*    south
  scan_out*   south
}

set signal_pins 0
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set type [$term getSigType]
  set layers {}
  set edges {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {$type in {POWER GROUND}} continue
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == [$master getWidth]} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == [$master getHeight]} { lappend edges north }
    }
  }
  if {$type in {POWER GROUND}} {
    lappend supplies "$name:[join $layers +]"
    if {$layers ne {met5}} {
      lappend failures "supply $name on $layers"
    }
    continue
  }
  incr signal_pins
  set expected ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set edges [lsort -unique $edges]
  if {$expected eq ""} {
    lappend failures "pin $name has no edge in the floorplan"
  } elseif {$edges ne $expected} {
    lappend failures "pin $name on edge {$edges}, floorplan gives $expected"
  }
  if {[llength $layers] != 1 || $layers ni {met2 met3}} {
    lappend failures "pin $name on $layers"
  }
  if {$expected in {west east} && $layers ne {met3} || $expected in {north south} && $layers ne {met2}} {
    lappend failures "pin $name on $layers at the $expected edge"
  }
}

# Obstructions
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructions} {
    lappend obstructions $layer
  }
}
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $obstructions} {
    lappend failures "no obstruction on $layer"
  }
}
if {"met5" in $obstructions} {
  lappend failures "met5 obstructed over the supply pins"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [format "readback lef macro %s size %.3f x %.3f pins %d obstructions %s supplies %s" \
  [$master getName] $width $height $signal_pins [join $obstructions ,] [join $supplies ,]]
if {[llength $failures]} {
  exit 1
}
