Clock trees for gated banks
===========================

With every unit's banks behind RTL gates (commits dc40d8a to ac05a49, 136
bank gates, 5,479 of 5,908 registers), the three candidate trees of the flow
put clk_dsp at 3.36 to 4.37 ns at ss_100C_1v60, against the specification's
window of 2.6 to 3.2 ns. Setup still had +1.08 ns. The tree
structures below were then tried on the placement of that RTL (G1) and, from T1 on, of the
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

   * - D1 to D3 (G2)
     - the kept option set with a cap derate of 0.3, with 200 um between
       tree cells, or with a slew aim of 0.12 ns
     - 2.78 to 3.27, 3.98 to 4.60, 2.79 to 3.26
     - the derate changes nothing, shorter spans add levels, a sharper aim
       gains 13 ps
   * - F1 to F3 (G2)
     - as the flow of T1, then each leaf's copies moved onto a clock buffer
       fed from the net two inverters above the leaf, which has its sense
     - 2.79 to 3.54, and worse
     - the buffers' wires load those nets to 0.47 pF (fanout 31), and every
       stage below slows
   * - L1 to L3 (G2)
     - copies made before the tree and left to the builder, named as its leaf
       gates; or whole gates that the builder may copy
     - 3.00 to 3.81, 3.01 to 3.34 with 2,716 clock pins over the slew limit,
       3.58 to 4.23
     - the builder sizes 981 of the copies down to ``sdlclkp_1``
   * - L4, L5 (G2)
     - copies made before the tree, at most 8 registers within 50 um, held at
       full size while the tree is built; L4 also names them as leaf gates
     - 2.78 to 3.03 (both)
     - the builder times the tree through each copy and balances gated
       against ungated registers; naming the leaf gates changes nothing
   * - L6 (G2)
     - as L5 with copies of at most 4 registers within 40 um
     - 2.91 to 3.16
     - 1,394 copies load the levels above more

The flow first kept the N3 structure with copies of at most 8 registers
within 50 um, six candidate option sets and the controller branches held to
0.1 ns, with two more changes for the hclk tree, which the gate-leaf trees
left 2 ns shallower than clk_dsp's: delay cells on both inputs of every copy
of the host mux until the two means lie within 0.3 ns, and one scan_clk
buffer for all the copies, so that sign-off's port skew in shift mode holds
(run T1, runs/gating_2_layout.rst).

In T1 the builder's leaves came at 2.75 to 3.0 ns: 0.5 ns to bring the clock
from the north-centre pin to the controllers in the middle of the core,
0.66 ns through the root gate and mux, and six inverter levels to the
corners. A bank gate put behind a leaf costs its own 0.27 to 0.45 ns, so a
clk_dsp register behind one could not be held 0.1 ns under 3.2 ns.

The flow now keeps the L5 structure (commit 90f88f9, flow/gate_leaves.tcl):
the copies are made before the tree and held at full size while it is
built, so that each copy takes the place of a leaf cell. Its first build at
8 threads showed one more fault: a controller or SRAM branch 0.1 to 0.16 ns
ahead of the flops got a delay cell of 0.48 ns, was then 0.35 ns behind, lost
the cell again in the next round, and so on to the last round, which left an
SRAM clock pin of clk_aud at 3.67 ns. Early branches now get the cell whose
delay lies nearest to their lead, and a cell that overshot goes to a faster
one instead of coming out. Of the six candidates, 1 and 3 then held both
windows less margin and guard on the global route (clk_dsp 2.772 to 3.041
and 2.791 to 3.047 ns); 2, 4, 5 and 6 built slower trees (3.05 to 3.48 ns at
the latest sink). Candidate 1 is kept. The builder's trees also differ with
the thread count: L5 at 4 threads and candidate 1 at 8 threads, with the same
options, gave clk_dsp 2.779 to 3.033 ns and 2.769 to 3.023 ns.

On the extracted final layout of that build, ``make insertion-report`` gives
clk_dsp 2.734 to 2.993 ns (skew 0.259 ns) and clk_aud 2.782 to 3.051 ns (skew
0.269 ns) at ss_100C_1v60 in func and capture, and passes.
