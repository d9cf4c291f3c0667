V3: clock-tree trial of fmeq_l3 on the first placed netlist
============================================================

The tree stage (``make fmeq_l3-cts``) builds a tree with each of the six
option sets of the make include on the placed database and keeps the one
that flow/cts.tcl scores closest to the insertion windows. The figures are
plain arrivals at ss_100C_1v60 on a global route, from the clock pin to every
clk_dsp sink (registers, bank-gate outputs' registers, SRAM clock pins and
the controllers' own registers), as cts.tcl and the insertion report read
them. The window is 2.6 to 3.2 ns with 0.1 ns kept to each bound, and the
score also keeps a 0.05 ns guard for the move to extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Option set
     - clk_dsp, lane 2's pair in the middle (ns)
     - clk_dsp, pair stacked at the west edge (ns)
   * - 1, inverters, clusters of 30 in 150 um
     - 3.268 to 3.649
     - 3.313 to 3.831
   * - 2, inverters, clusters of 20 in 100 um
     - 4.183 to 4.820
     - 3.675 to 4.031
   * - 3, buffers and inverters
     - 3.194 to 3.515 (kept)
     - 2.950 to 3.348, 20 pins over the slew aim
   * - 4, inverters, clusters of 25 in 120 um
     - 3.710 to 4.270
     - 3.136 to 3.403
   * - 5, inverters, skew bound 0.4 ns
     - 4.062 to 4.368
     - 3.079 to 3.434 (kept)
   * - 6, inverters, slew aim 0.22 ns
     - 3.398 to 3.759
     - 3.347 to 3.802

clk_aud stays inside its ceiling in both (3.117 to 3.355 ns in the kept
west tree, against 3.5 ns), but no tree brings clk_dsp under 3.2 ns, let
alone 3.1 ns. The extrapolation of fmeq's tree (about 3.17 ns at the far
corners) did not hold: the latest sinks of the kept trees lie in the middle
of the logic, not at the corners, and the whole distribution sits high
(median 3.13 ns in the west tree, 6,186 sinks).

Cause
-----

The worst path of the middle floorplan's kept tree, from the clock pin:

::

   clk_dsp (in)                       0.11
   clkbuf_0_clk_dsp (inv_12)          0.14   trunk to the controller, 1,100 um
   clkbuf_leaf_0_clk_dsp (inv_6)      0.20
   u_dsp_clock.u_gate (sdlclkp_4)     0.30
   u_dsp_clock.u_mux (mux2_8)         0.36   mux output at 1.10 ns
   clkbuf_0 (clkinv_16)               0.18
   clkbuf_2_0_0 (clkinv_16)           0.33   6 loads, 0.38 pF
   clkbuf_3_1_0 (buf_16)              0.60   3 loads, 0.29 pF, input slew 0.37 ns
   clkbuf_4_3 (clkinv_16)             0.50
   clkbuf_5_2 (inv_4)                 0.36
   clkbuf_leaf_145 (clkbuf_4)         0.44   lane 0 register at 3.52 ns (derated)

fmeq's tree, built by the same stage, passes four inverters and a bank gate
to a gated register and six inverters to an ungated one. The derivative's
trees pass six inverters and the gate, and eight inverters, which is one
more pair of levels: 383 leaf buffers for 6,186 sinks against fmeq's 204 for
5,039, since the third lane adds 1,143 registers, most of them in the
ungated lane pass pipelines (2,748 ungated clk_dsp registers against 1,905).
The root controller and trunk take 1.06 to 1.43 ns to the mux output, the
tree below it 1.9 to 2.3 ns, and the bank gate 0.46 ns of that.

Attempts
--------

Each was built on the middle floorplan's placed database unless noted, with
four threads, and judged by the same figures.

.. list-table::
   :header-rows: 1

   * - Change
     - clk_dsp (ns)
     - Reading
   * - Own trunk: an inverter pair on non-default rules from the clock pin
       to the controller, the tree built only below the root muxes
     - 3.26 to 3.63, mux output at 1.15
     - the trunk is as good as the builder's best, the tree below the mux
       takes 2.1 to 2.5 ns
   * - Larger clusters (64 sinks in 250 um)
     - 3.39 to 3.73
     - gated registers come up to four inverters, but each stage drives
       more and the trunk is slower
   * - A bound on the distance between tree cells (250 and 300 um)
     - 4.90 to 8.55
     - many more stages
   * - Non-default rules on the root only, or none
     - 3.26 to 3.76
     - no change: the upper nets are load-bound, not resistance-bound
   * - Skew bound 0.2, 0.25 and 0.3 ns
     - 3.19 to 4.63
     - the builder pads the early branches
   * - Only the largest inverters, or only strong leaf buffers
     - 3.47 to 4.02
     - the stronger leaves load the levels above
   * - Root controller fixed at the sinks' centroid or at the north centre
     - builder's estimate 3.23 to 3.49 and 3.28 to 3.48
     - the root's place hardly matters
   * - Placement density 0.5 and 0.72 in place of 0.6
     - builder's estimate 3.23 to 3.46 and 3.15 to 3.37
     - no gain
   * - Lane 2's pair stacked at the west edge (the second floorplan
       candidate)
     - 3.079 to 3.434 kept, 2.950 to 3.348 best maximum
     - the logic lies nearer the north-centre pin (mean sink distance from
       it 1,332 against 1,432 um) and the mux output comes at 1.06 ns

The stacked pair takes 0.08 to 0.17 ns off the latest sink with the same
stage, so the derivative's floorplan moves to it (flow/fmeq_l3.tcl), although
the placed figures of V2 favoured the middle. A scripted tree above the
builder's leaf clusters was estimated and not built: an H-tree to 16 or 32
region taps needs five or six inverter stages of about 0.2 ns, and the
builder's subtrees below them are deepest in the dense middle regions, so it
would not come earlier than the builder's tree.

Result
------

The plan's tree (trunk, at most four buffer levels, one bank gate) does not
bring clk_dsp inside 3.2 ns at this size. The best tree's latest sink is
3.43 ns on the global route with 0.35 ns of skew, 0.23 ns past the ceiling
and 0.33 ns past the margin. The floor is met by 0.35 ns. This stays open
after the attempts above, with its best figure in the README, and the flow
goes on with the kept tree.

Not checked
-----------

Every figure here is on a global route, not on extracted parasitics, and the
builder's trees changed with the thread count on fmeq, so the four-thread
trials above are indications. The insertion report counts the clock port's
driving cell into each arrival (0.11 to 0.17 ns), as fmeq's does.

V7: trials of a tree of fixed depth and of an even trunk
=========================================================

Run V6 ended with every sign-off check passing but clk_dsp at 3.066 to
3.407 ns (extracted, ss_100C_1v60, no derates) against the window's 3.2 ns
ceiling. These trials asked whether a scripted tree, rather than another
option set of the builder, could bring it inside.

Where the time goes
-------------------

Read from V6's final database with its extracted ss parasitics (arrival
properties of OpenSTA, by a scratch script that is not kept), on the path
to the median register (3.216 ns):

::

   clk_dsp pin to the root gate's clock pin      0.589   two inverters over 1,273 um
   root gate (sdlclkp_4)                         0.302
   root mux (mux2_8), output at                  1.248   0.357 for the mux
   eight inverters below the mux                 1.968   0.42 to 0.57 a pair,
                                                         loads 0.02 to 0.29 pF

The arrivals are even over the die: cut into tiles of 332 x 342 um, every
tile with more than 20 clk_dsp sinks has its mean between 3.14 and 3.24 ns
(read by a second scratch script on the same data), so no region or branch
is late on its own. The builder balances every branch to its slowest, eight
inverters for an ungated register and six and a bank gate for a gated one,
at 0.2 to 0.3 ns a stage, and the whole distribution sits 0.3 ns above that
of fmeq's released layout (2.733 to 2.991 ns).

The trials
----------

``make fmeq_l3-tree-trials`` (flow/tree_trial.tcl, flow/clock_tree.tcl)
builds the tree stage's tree with V6's kept option set on V6's placed
database (3_place.odb, sha256 90f07e49), changes it, and reports plain
arrivals on a global route, with 8 threads, at commit ab31ae2. Its report
lines are in tools/logs/l3_tree_trials.txt. The controller's registers and
the SRAM clock pins are left where the builder put them; the tree stage
brings their branches to the registers afterwards, so only the registers
count here.

- builder: the builder's tree alone.
- trunk: the two inverters between the clk_dsp pin and the root gate moved
  to spread evenly along the way, both at clkinv_16, where the builder puts
  the first beside the pin to drive the whole 1,273 um.
- own_a, own_b, own_c: the builder's clk_dsp tree below the root mux taken
  out and replaced by a tree of fixed depth. The ungated registers climb two
  inverter levels of their own (groups of 20 in 120 um, then 4 in 300 um)
  to the level of the bank gates, each SRAM clock pin gets a clkbuf_8, and
  four inverter levels join these to the root mux, the top level standing
  beside the mux. So a gated register passes four inverters and its gate,
  an ungated one six inverters: two fewer than the builder's tree. The
  three differ in the levels' fanouts and spans; own_c also gives each bank
  gate copy up to 16 registers in 100 um, which halves the gate copies.
- open_gates, open_gates_16: the builder's tree again, but with clk_dsp's
  2,748 ungated registers put behind clock gates held open (enable tied
  high, test enable low) in groups like the bank gates' copies, so that the
  builder sees gates alone below the mux, as in the question whether fewer
  and more even sinks give it a shallower tree. open_gates_16 allows every
  copy, bank or open, 16 registers in 100 um.
- nand_mux: the builder's tree, with clk_dsp's root mux then rebuilt as two
  levels of NAND gates (nand2_4 on each input, nand2_8 at the output, an
  inverter for the select), the first of the budget changes below. The mux
  is an instance of the RTL; the trial measures it and changes nothing in
  the layout.
- mux2i, a22oi: the builder's tree, with clk_dsp's root mux and the
  builder's first inverter after it, which together take 0.71 ns on the
  median path of V6, replaced by one inverting cell (mux2i_4, or a22oi_4
  with an inverter on the select) that drives the inverter's loads.

.. list-table::
   :header-rows: 1

   * - Trial
     - root mux output (ns)
     - registers (ns)
     - median (ns)
     - stage delays, median by level (ns)
   * - builder
     - 1.244
     - 3.089 to 3.326
     - 3.218
     - bank gate 0.365
   * - trunk
     - 1.258
     - 3.099 to 3.340
     - 3.231
     - the root gate's clock at 0.573, against 0.585
   * - own_a (levels from the top: 4, 10, 39, 166 cells)
     - 1.470
     - 3.004 to 3.741
     - 3.319
     - 0.490, 0.418, 0.269, 0.183; gate 0.353; ungated levels 0.242, 0.154
   * - own_b (4, 20, 58, 198 cells)
     - 1.475
     - 2.904 to 3.666
     - 3.316
     - 0.593, 0.409, 0.221, 0.149; gate 0.343; ungated levels 0.223, 0.152
   * - own_c (3, 13, 37, 133 cells; 549 gate copies)
     - 1.416
     - 2.966 to 3.699
     - 3.368
     - 0.554, 0.435, 0.254, 0.171; gate 0.403; ungated levels 0.217, 0.179
   * - open_gates (808 open gates, 1,068 bank gate copies)
     - 1.273
     - 3.635 to 3.854
     - 3.759
     - gates 0.477 (bank), 0.479 (open); six inverters above every gate
   * - open_gates_16 (420 open gates, 549 bank gate copies)
     - 1.443
     - 3.724 to 4.044
     - 3.889
     - gates 0.422 (bank), 0.440 (open); eight inverters above most gates
   * - nand_mux
     - 1.186
     - 3.024 to 3.257
     - 3.152
     - bank gate 0.365
   * - mux2i
     - (inverted)
     - 3.358 to 3.601
     - 3.492
     - bank gate 0.365
   * - a22oi
     - (inverted)
     - 3.400 to 3.629
     - 3.523
     - bank gate 0.365

Reading
-------

- The trunk is not wire-bound. Spread over the way, its two inverters
  reach the root gate 12 ps earlier and leave every register where it was:
  each stage costs 0.25 to 0.3 ns at this corner with or without the long
  wire.
- The trees of fixed depth save two stages and lose them again at the top.
  Their lower levels run at 0.15 to 0.27 ns a stage, as planned, but the two
  upper levels must cover the die with few cells: their nets carry 1,000 to
  2,000 um of wire and three to five inputs of clkinv_16, so they take 0.41
  to 0.59 ns a stage with slews up to 0.6 ns, and the root mux, driving three
  or four of them, comes 0.17 to 0.23 ns later. With no balancing between
  near and far groups, the registers also spread over 0.7 ns, beyond the
  0.6 ns skew limit.
- Open gates make every path alike but not shorter: the builder put six
  inverters above every gate, and with larger groups eight above most of
  them and two more below some, and the gates slow to 0.44 to 0.48 ns behind
  its leaf nets of up to 53 gates (the paths read from the trials'
  databases, TRIAL_DB, by the first scratch script). The builder's depth does not follow the
  number of sinks it is given in a way that these trials could use.
- A fifth level at the top would lighten those nets, but every inverter
  level added above the bank gates must come with a second to keep the
  clock's edge, which gives back the builder's depth.

No trial's latest register comes more than 0.069 ns before the builder's
(nand_mux, 3.257 against 3.326 ns), so in these trials the window's ceiling
of 3.2 ns is not reachable by the tree alone. Before the tree starts, the
trunk takes 0.59 ns and the root gate and mux 0.66 ns, where the plan's
budget gives the gate and mux 0.7 ns and the trunk nothing, and the plan's
four buffer levels do not reach 6,186 sinks over 2.6 x 2.0 mm at 0.25 ns a
stage. What could move it is a change to the budget rather than the tree:

- a root mux of two NAND stages in place of mux2_8, which took 0.058 ns off
  the mux output and 0.066 ns off every register in the nand_mux trial
  (one inverting cell in place of the mux and the first inverter is 0.27 to
  0.31 ns slower, its stacked transistors too weak for the tree's first
  net);
- the clock pins nearer the sinks' middle than the north centre that the
  requirements fix;
- a window of the derivative's own that its neighbours' trees match.

The first changes the root controller's cells, which the RTL instantiates;
the others change the requirements. None is made here.

Not checked
-----------

The trials are on a global route, not on extracted parasitics, and the
trees of fixed depth got no branch balancing, repair or routing; the trial
figures compare trees and do not stand for a layout.
