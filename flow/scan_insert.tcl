# Scan flops, scan enable and gated scan outputs
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

set test_mode [port_net test_mode]

# Scan enable root
# The controllers' falling-edge resampling registers keep the port net to
# themselves, because they have half a scan_clk period after the 20 ns input
# budget. Every scan mux and clock gate hangs on a buffer behind them, and
# placement builds the tree below it.
set scan_enable [odb::dbNet_create $block scan_enable]
set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] scan_enable_root]
[$root findITerm A] connect [port_net scan_en]
[$root findITerm X] connect $scan_enable
$root setDoNotTouch 1
[port_net scan_en] setDoNotTouch 1

# Scan flops
# odb cannot swap a master whose pins differ, so each flop is rebuilt from its
# scan twin on the same nets and under the same name. The controllers' own
# registers stay plain because their state sets the number of capture pulses.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind size]} continue
  if {[regexp {^u_(dsp|aud)_clock\.} $name]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$master getName] ($name)"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Clock gate test enables
# Inferred bank gates open for shift through scan_en. The root gates in the
# controllers keep their test enable low.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_(dsp|aud)_clock\.} [$inst getName]]} continue
  set test_enable [$inst findITerm SCE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

# Scan outputs
# Synthesis drives scan_out from a constant. Each output gets an AND gate with
# test_mode, and stitching connects the chain end to its other input.
set scan_ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_out*]]
if {$scan_ports != $scan_chains} {
  error "scan: the netlist has $scan_ports scan outputs, the settings $scan_chains chains"
}
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_out\[$chain\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm X] connect $net
}

# Constants left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(OUTPUT_DB)
