Why synthesis gated so few banks
================================

Release 1.0 has 514 of its 5,908 registers behind a bank clock gate, all of
them inferred by synthesis. The synthesis log accounts for only 840 enable
bits, so the other enables were never candidates. Scratch syntheses ran on
the release RTL with one change each, always with the release settings and
the slow library, and the bits that got a gate were counted. The tool's own lines
of each run are in tools/logs/gating_cause.txt.

Cause
-----

Every register of clk_dsp and clk_aud is cleared by its domain's reset, and
that reset passes the test-mode bypass mux (``test_mode ? pin : stage2``)
after the synchronizer. The registers are clocked through the root
controller's mux to scan_clk. Synthesis takes a clear that a port reaches,
behind such a clock, as neither timed nor a reset, and then keeps the
multiplexer of every enable that reads a register with that clear. Nearly
every enable in the datapath reads a valid flag or a state register with an
asynchronous reset, so only banks whose enables come from registers without
a reset (the SRAM read-data registers, the host bridges, one group in the
lanes) were gated.

The bypass and the root mux are part of the architecture: in test mode the
pin must clear and release its domain without a clock edge, and the capture
sequence of the testbench depends on that. So the fix does not lie in the
reset. The bank gates are written in the RTL instead, behind wrappers
(``fmeq_bank_gate`` for banks with an asynchronous reset, held open in reset,
and ``fmeq_clock_gate`` for the others), and synthesis infers none, so that no
second gate can stack behind one of ours.

Scratch runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the release synthesis
     - Bits gated
   * - G0
     - none (release 1.0)
     - 514 (34 gates)
   * - G1
     - reset pins named as reset inputs (with hresetn and test_mode, or without)
     - 394 to 514
   * - G2
     - equal and constant registers not kept
     - 514
   * - G3
     - the decimator synthesized alone, one clock, reset from a port
     - 191 of 261
   * - G4
     - the stereo decoder alone, as G3
     - 408 of 650
   * - G5
     - only the three clocks in the constraints, with or without case analysis
     - 514
   * - G6
     - bypass taken out of a copy of the reset synchronizer (``reset_out_n = stage2``)
     - 5,253 (371 gates), also under the release constraints
   * - G7
     - bypass as an instantiated mux cell that synthesis keeps
     - 394
   * - G8
     - pin replaced by a constant in the bypass (``stage2 | test_mode``)
     - 514
   * - G9
     - bypass selected by a new port, with an input delay on it and the pins
     - 514
   * - G10
     - pins and test_mode given input delays, and generated clocks at the root muxes
     - 514
   * - G11
     - root controllers replaced by wires, pins and test_mode timed to clk_dsp
     - 4,596 (328 gates)
   * - G12
     - root gate kept and root mux taken out, as G11
     - 4,596
   * - G13
     - root mux kept and root gate taken out, as G11
     - 514
   * - G14
     - second synchronizer stage with an asynchronous set in test mode, so that a flop drives the clear
     - 514
   * - G15
     - units kept as hierarchy, built in place or apart
     - 516, or fewer
   * - G16
     - gates that the reset shuts, or no enable that reads an asynchronous reset
     - 514
   * - G17
     - power weight, free trees, arrays as registers (the earlier three runs)
     - 514

G6 shows the cause, and G11 to G13 show that it takes both the port in the
clear and the scan_clk mux in the clock path. In a small test design without
the root controllers, the same bypass was gated once the pin and test_mode had
input delays, and stopped being gated under the pins' maximum-delay exception
or with test_mode timed to two clocks. None of this could be used at the top:
the pins stay asynchronous, and the mux stays.

What was left unchecked
-----------------------

Other synthesis versions were not tried, and no search was made for a reset form
that keeps the bypass's function and still gives a clear that synthesis
accepts, beyond G7, G8 and G14.
