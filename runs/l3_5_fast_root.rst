V8 and V9: fmeq_l3 with the fast clk_dsp root
===============================================

Run V6 passed sign-off with clk_dsp at 3.066 to 3.407 ns (extracted,
ss_100C_1v60, no derates) against the window's 3.2 ns ceiling, and the trials
of run V7 showed that the tree alone could not move it: the root gate and mux
took 0.66 ns before the tree began. The derivative's clk_dsp root is now a
latch and two levels of NAND gates (block specification, Root clock
controllers; commit 35321a4). V8 measures that root on V6's placed database,
and V9 is the layout from synthesis with it.

V8: the new root on V6's placement
----------------------------------

``make fmeq_l3-tree-trials TREE_TRIALS="builder fast_root_placed fast_root"
TREE_TRIAL_START=build/fmeq_l3_v6/3_place.odb`` at 8 threads, commit
c065475, on V6's placed database (the released root). The trials swap the
root gate and mux for the four cells of the new root ahead of the builder,
build V6's kept option set, move the latch onto the pulse-window register's
clock net, and report plain arrivals on a global route. Their lines are in
tools/logs/l3_tree_trials.txt; the builder's lines repeat V7's to the last digit and are not written again.

- fast_root_placed: the new root where the gate and mux stood, 1,000 um from
  the clock pins.
- fast_root: the new root's cells below the clock pins, held there through
  the builder, and the clock NAND on the pin's own net, as the layout now
  has them.

.. list-table::
   :header-rows: 1

   * - Stage
     - builder (V7's root)
     - fast_root_placed
     - fast_root
   * - clk_dsp pin to the root's clock input
     - 0.585 ns (gate clock pin)
     - 0.884 ns
     - 0.102 ns
   * - Root gate and mux, or the two NAND stages
     - 0.659 ns
     - 0.185 + 0.253 ns
     - 0.145 + 0.129 ns
   * - Root output
     - 1.244 ns
     - 1.322 ns
     - 0.376 ns
   * - clk_dsp registers
     - 3.089 to 3.326 ns
     - 3.254 to 3.559 ns
     - 2.532 to 2.843 ns
   * - clk_dsp SRAM clock pins
     - 3.070 to 3.405 ns
     - 3.357 to 3.575 ns
     - 2.590 to 2.899 ns
   * - Root NAND's gating check, setup / hold
     - (no such check)
     - +2.374 / +1.243 ns
     - +2.261 / +1.402 ns

The two NAND stages take 0.27 to 0.44 ns against the gate and mux's 0.66
ns, about what the cells' tables promised. Where the placer put the root,
the builder hung the clock NAND on one of its leaves, behind a clkinv_8 by
the pin and a clkinv_4 1,270 um away, and it moved the root's cells back to
their old place when they were left free. So the gain appeared only with
the cells held below the pins. With them there every clk_dsp sink came 0.5
to 0.56 ns earlier than with the builder's tree behind V7's root, and the
registers' spread (0.31 ns) stayed. That is below the window's middle, so
the tree stage now puts one delay cell ahead of the clock NAND where the
flops' mean lies more than 0.1 ns below it.

V9: layout from synthesis
-------------------------

V9 is ``make fmeq_l3-final`` from synthesis on the frozen outline, at
commit c065475 with 8 threads, then ``make fmeq_l3-gds``. The synthesized
netlist has 45,720 cells (7,052 registers, the latch among them), where
V6's had 46,146; the scan-inserted netlist fills 45.9% of the core at the
start of placement (target 46%), and the routed layout 48.2%. The tree stage
kept candidate 1 of the six option sets:

::

   clock pin u_dsp_clock.g_fast_root.u_root.u_latch/GATE_N on clknet_leaf_1_clk_dsp with u_dsp_clock.window$_DFF_PN0_
   clock pin u_dsp_clock.g_fast_root.u_root.u_clock_nand/A on the net of port clk_dsp
   fast root: flops 0.064 ns below the window's middle, delay cell none
   insertion floor: 16 cells
   insertion clk_dsp: 2.729 to 2.952 ns, skew 0.223 ns
   insertion clk_aud: 3.093 to 3.268 ns, skew 0.175 ns

The router left no violation and no antenna fault. The ECO stage found 41
slew and load misses on the routed database and mended them in two rounds,
with setup at +0.619 ns and hold at +0.083 ns by the flow's own extraction.
The routed netlist holds the root at its planned cells: u_latch dlxtn_2,
u_clock_nand nand2_4 on the clk_dsp port's net, u_scan_nand nand2_2 and
u_out_nand nand2_8.

Insertion at ss_100C_1v60 on the extracted parasitics, plain, func and
capture alike (``make fmeq_l3-insertion-report``)::

   func     ss_100C_1v60   clk_dsp   flops         6163  2.713  2.933
   func     ss_100C_1v60   clk_dsp   controller       8  2.979  2.983
   func     ss_100C_1v60   clk_dsp   sram            16  2.705  2.905
   func     ss_100C_1v60   clk_dsp   skew          6187  0.278
   func     ss_100C_1v60   clk_aud   flops          721  3.124  3.321
   func     ss_100C_1v60   clk_aud   controller       7  3.311  3.317
   insertion delays PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - V6 (released root)
     - V9 (fast root)
   * - clk_dsp, every sink
     - 2.7 to 3.1 ns
     - 3.066 to 3.407 ns
     - 2.705 to 2.983 ns
   * - clk_dsp skew
     - at most 0.6 ns
     - 0.341 ns
     - 0.278 ns
   * - clk_aud, every sink
     - at most 3.4 ns
     - 3.018 to 3.248 ns
     - 3.124 to 3.321 ns
   * - Controller's own sinks (latch included)
     - the window's middle, 2.9 ns
     - 3.407 ns (7 registers)
     - 2.979 to 2.983 ns (8 sinks)
   * - Root NAND's gating check at ss, setup / hold
     - finite, positive
     - (no such check)
     - +2.257 / +3.297 ns in func and capture
   * - Root NAND's gating check at ff, setup / hold
     - finite, positive
     - (no such check)
     - +4.825 / +1.174 ns in func and capture

The earliest clk_dsp sink, an SRAM clock pin, lies 5 ps above the kept
floor of 2.7 ns, and the latest register 0.117 ns below the kept ceiling.
The 16 floor buffers of the tree stage lifted the leaves that the global
route put under 2.75 ns. Setup lost about 0.4 ns against V6 (+0.619 ns
against +1.010), as the port budgets count from the earlier clock.

Own checks on V9, each from ``make fmeq_l3-TARGET`` in the working tree:

- clock-gating checks in 9 tables (1,126 sdlclkp_4 and the root NAND):
  PASS; the margin of 100 ns and the tables with the root's check made
  untimed both fail, as they must
- floorplan check on the final layout: passed (45.9%, W/H 1.301, 47 chains
  of 144 to 151 flops, 95.4%, one clock gate at most between a root and a
  register)
- scan shift simulation through the 47 chains of the final netlist: SCAN
  SHIFT PASS
- four-state simulation: FOUR STATE PASS, no unknown control output in
  557.2 us after reset
- controller simulation with the fast root: CLOCK CONTROL PASS, 32 captures
  per controller; its copy with the latch open on the high phase fails with
  164 checks
- equivalence of the final netlist with the synthesized one: EQUIVALENT,
  register by register, and its copy with a gate held open fails
- router and antenna reports clean, supply sources matching the feed points
- the insertion report's two bad inputs fail

V9: sign-off
------------

``make fmeq_l3-signoff-run SIGNOFF_FLAGS=--record`` on V9's layout, commit
c065475, 8 threads, took 56 minutes and gave SIGNOFF PASS with 30 checks
passed (frozen, rebuilt and levels not applicable). Its figures, written to
runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - V6
     - V9
   * - Setup, every mode and corner, 5% OCV
     - >= 0
     - +1.010 ns
     - +0.743 ns
   * - Hold, every mode and corner
     - >= 0
     - +0.048 ns
     - +0.074 ns
   * - Clock slew at tt_025C_1v80
     - <= 150 ps
     - 124.5 ps
     - 145.38 ps, at the root latch's GATE_N pin
   * - Static IR drop (estimate)
     - 3% per rail
     - 0.123% / 0.124%
     - 0.128% / 0.132%
   * - Power, workload run, tt_025C_1v80 (estimate)
     - none
     - 94.55 mW
     - 95.79 mW
   * - DRC, LVS
     - clean, match
     - 0, match
     - 0, match (324,748 instances)
   * - Synthesized cells
     - (size check)
     - 46,146
     - 45,710
   * - Coverage, lines / branches
     - 90%
     - 98.57% / 97.50%
     - 98.572% / 97.496%
   * - Mutants, all / control logic
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Sign-off's clock-gating check at the root NAND's enable pin gave +1.170 ns
of hold. The clock slew of 145.38 ps at the latch's GATE_N leaves 4.6 ps
under the limit. The latch shares the pulse-window register's leaf net, as
the plan wants.

Cause of the slew at the latch
------------------------------

Traced later on release 1.3's final database, rebuilt from its commit's
sources at 8 threads (final DEF 321a2028, the released one), with
scripts/clock_net_trace.tcl in func mode on the flow's own SPEF of each
corner. Nothing in the layout was changed for it.

::

   net clknet_leaf_1_clk_dsp, driver clkbuf_leaf_1_clk_dsp (clkinv_4) at (1383.9, 1657.9)
   7 controller registers (dfrtp_1), 3.7 to 19.9 um from the driver
   u_dsp_clock.g_fast_root.u_root.u_latch/GATE_N (dlxtn_2) at (1377.9, 2019.5), 367.6 um away
   wire 412.1 um: met4 348.2, met2 28.5, met1 29.9, met3 5.5; no non-default rule
   net capacitance 66.2 fF at tt, 70.8 fF at ss
   slew at tt_025C_1v80: driver input 52.7 ps, driver output 130.9 ps, latch GATE_N 131.1 ps
   slew at ss_100C_1v60: driver input 85.7 ps, driver output 246.0 ps, latch GATE_N 246.2 ps

The leaf is the cluster of the controller's own registers, 360 um south of
the clock pin, and its driver is a clkinv_4 sized for seven registers beside
it. The latch is placed with the root's NAND gates at the clock pin on the
north edge, so the one leaf net also runs 368 um north to it. That wire is
about three quarters of the net's capacitance. The slew at the latch is the
driver's output slew: the wire adds 0.2 ps on met4, and every load of the
net sees the same edge. Sign-off's extraction reads the net heavier than the
flow's, 145.38 ps against 131.1 ps at the typical corner. At the slow corner
the flow's own figure, 246 ps, is over the tree stage's 220 ps aim, which
the tree stage judged before the root's cells were placed at the pin.

The cause repeats in any layout of the fast root that puts the latch at the
pin and hangs it on a leaf of the controller's registers far from it. Such a
layout should give the latch a leaf driver of its own beside it, taken from
the same leaf's input so that the latch still closes on the pulse-window
register's clock, or place the controller's registers beside the root, and
should judge the clock slew after the root's cells are placed. ``fmeq_c``
does not use the fast root, so its layout does not carry this net.
