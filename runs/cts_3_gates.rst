Clock trees for gated banks
===========================

With every unit's banks behind RTL gates (commits dc40d8a to ac05a49, 136
bank gates, 5,479 of 5,908 registers), the three candidate trees of the flow
put clk_dsp at 3.36 to 4.37 ns at ss_100C_1v60, against the specification's
window of 2.6 to 3.2 ns. Setup still had +1.08 ns. We then tried the tree
structures below on the placement of that RTL (G1) and, from T1 on, of the
RTL with the lanes' pass pipelines ungated (G2, 116 gates, 3,871 registers).
Each figure is the tree stage's own report, plain, on the global route,
before the margin of 0.1 ns and the guard of 0.05 ns that the stage keeps to
each bound.

.. list-table::
   :header-rows: 1

   * - Runs
     - Tree structure
     - clk_dsp (ns)
     - What it showed
   * - flow, A to C
     - the builder's own trees below each gate, with and without its gate copies
     - 3.36 to 4.37, best 3.67 to 3.93
     - a gate and the two inverters behind it add 0.8 ns, and the builder delays every other branch to match
   * - D to H
     - gates copied to at most 16, 10 or 8 registers within 40 to 60 um, tree on the root nets only
     - 2.85 to 4.43
     - gate delays of 0.30 to 0.48 ns, but the builder reached the 1,100 gate clock pins in 2.0 ns after the root mux, 10 levels with many of fanout one or two
   * - I1, I2
     - the same on the release 1.0 placement
     - 2.76 to 3.43
     - the tree on root nets only is no faster without gates
   * - J1 to J3
     - builder options that ignore the time behind gates or skip tree balance
     - 2.90 to 4.21
     - no gain
   * - K1 to K3, N1 to N3
     - tree built as if no bank were gated, then each leaf split by bank, the gate copies in the place of buffer leaves or behind inverter leaves
     - best N3 2.80 to 3.60
     - leaves reach 2.80 to 2.98 ns and every gated register lands a gate delay (0.27 to 0.45 ns) behind them
   * - M, Q, Z, AB
     - gate copies lifted two inverters higher, or the inverters ahead of late gates at full size
     - 2.75 to 3.96
     - few nets at that level, each overloaded by the lifted gates
   * - Y1 to Y12 (G2)
     - as N3 with copies of at most 6 to 12 registers, within 50 to 80 um
     - best 2.74 to 3.21
     - the best structure found, still 0.16 ns past the ceiling less margin and guard
   * - S, V, W (G2)
     - units left ungated by taking their gates out before the tree
     - 2.82 to 3.38; none gated 2.90 to 3.11
     - the ungated tree of this placement already sits at the ceiling
   * - C1 to C8 (partial RTL)
     - eight option sets on the placement of the RTL with clk_dsp ungated
     - best 2.85 to 3.16
     - the controller registers and gated SRAM read data are the latest sinks

The flow keeps the N3 structure with copies of at most 8 registers within
50 um (flow/gate_leaves.tcl), six candidate option sets and the controller
branches held to 0.1 ns. It made two more changes for the hclk tree, which
the gate-leaf trees left 2 ns shallower than clk_dsp's: delay cells on both
inputs of every copy of the host mux until the two means lie within 0.3 ns,
and one scan_clk buffer for all the copies, so that sign-off's port skew in
shift mode holds (run T1, runs/gating_2_layout.rst).

The builder's leaves come at 2.75 to 3.0 ns on every placement of this die:
0.5 ns to bring the clock from the north-centre pin to the controllers in
the middle of the core, 0.66 ns through the root gate and mux, and seven or
eight inverter levels to the corners. A bank gate costs at least its own
0.27 ns, so a clk_dsp register behind one cannot be held 0.1 ns under 3.2 ns
with this tree. A tree of four buffer levels, as the plan budgets, would need
a hand-built trunk, which we did not attempt.
