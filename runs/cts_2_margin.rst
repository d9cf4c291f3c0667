C3: clock insertion with margin, and spare cells
================================================

Run R2 met the clk_dsp window of 2.6 to 3.2 ns at ss_100C_1v60, but its
earliest sink, clk1 of the decimator's history SRAM, came 31 ps above the
floor. The next two were also SRAM clock pins (2.718 and 2.720 ns), and the
earliest flops followed at 2.738 ns. Each SRAM clock pin hangs on a leaf of
its own, which the tree builder balances only coarsely. Any ECO, reroute or
placement change could take such a pin out of the window, so the earliest and
the latest sink must now keep 0.1 ns to each bound after routing.

Fix
---

The tree stage has a new insertion-floor step after the slew fixes and ahead
of timing repair. Every leaf whose earliest sink lies less than the margin
(0.1 ns) and a guard (0.05 ns) above the floor, without derates, gets a clock
buffer in front of its sinks (``clkbuf_2`` for one or two sinks, ``clkbuf_4``
for more), and the step repeats on a new global route. The guard covers the
move from global-route to extracted parasitics, which was 27 to 34 ps on R2's
trees. The candidate score now counts the distance to the window less margin
and guard, and the insertion report takes ``--margin 0.1``. The sinks of R2
(tests/cases/insertion_r2) fail it::

   FAIL capture ss_100C_1v60 clk_dsp: earliest sink 2.631 ns, under 2.6 ns plus 0.1 ns
   FAIL func ss_100C_1v60 clk_dsp: earliest sink 2.631 ns, under 2.6 ns plus 0.1 ns

What failed on the way
----------------------

- The first floor step used the delay cell of the branch balancing
  (``clkdlybuf4s25_1``). It put a single SRAM clock pin 0.55 ns later and the
  latest sink at 3.295 ns, so single pins now get a ``clkbuf_2``.
- The first floor step compared derated arrivals with the plain window and
  found nothing to lift. The step now turns the derates off and reads the
  constraints again behind it.
- Spare cells first went in ahead of the trees. With 96 groups of gates
  placed, every candidate tree changed: the builder warned that its cells
  could not keep the slew and load aims in a tree of fair size, and 683 clock
  pins of candidate 1 ended over the slew limit, against 44 on the same
  placement without spares. Tie cells alone changed nothing, and five groups
  changed little. The spare stage therefore runs after the trees.
- With the RTL clock gates of the power review (later taken out again, see
  power_1_breakdown.rst), the trees of all candidates came out 0.15 to
  0.2 ns late. A ceiling step that took out the stage ahead of late leaves
  left their new drivers far over the slew limit (up to 4,117 pins), and one
  that took out padding inverter pairs found almost none right above the
  leaves. Neither is in the flow.
- The tree stage picked its tree from every candidate log in its folder, and
  once took a stale one of a longer list, built on another netlist. It now
  reads only the logs of the listed candidates.

Result
------

With the frozen RTL on the frozen outline, placement and trees equal R2's.
The floor step gave four single SRAM leaves a ``clkbuf_2`` (from 2.673, 2.748,
2.749 and 2.750 ns on the global route), and candidate 1 stayed the best
(2.745 to 3.003 ns on the global route). Extracted figures of the final
database of commit 6247461, from ``make insertion-report``:

.. list-table::
   :header-rows: 1

   * - Figure, func and capture, ss_100C_1v60
     - R2
     - 6247461
   * - clk_dsp earliest (plain)
     - 2.631 ns (SRAM)
     - 2.738 ns (flops), SRAM pins from 2.773 ns
   * - clk_dsp latest (plain)
     - 2.988 ns
     - 2.990 ns
   * - Distance to 2.6 and 3.2 ns
     - 0.031 and 0.212 ns
     - 0.138 and 0.210 ns
   * - clk_dsp skew (plain, derated)
     - 0.357, 0.638 ns
     - 0.252, 0.538 ns
   * - clk_dsp root controllers
     - 2.963 to 2.972 ns
     - 2.976 to 2.984 ns
   * - clk_aud (plain)
     - 2.639 to 2.852 ns
     - 2.650 to 2.890 ns
   * - clk_aud distance to 3.5 ns
     - 0.648 ns
     - 0.610 ns

The other corners, func mode, plain and derated (early to late):

.. list-table::
   :header-rows: 1

   * - Clock
     - tt_025C_1v80 plain
     - tt_025C_1v80 derated
     - ff_n40C_1v95 plain
     - ff_n40C_1v95 derated
   * - clk_dsp
     - 1.509 to 1.636 ns
     - 1.434 to 1.718 ns
     - 0.999 to 1.105 ns
     - 0.949 to 1.161 ns
   * - clk_aud
     - 1.430 to 1.566 ns
     - 1.359 to 1.644 ns
     - 0.954 to 1.050 ns
     - 0.906 to 1.103 ns
   * - hclk
     - 1.159 to 1.236 ns
     - 1.101 to 1.298 ns
     - 0.769 to 0.839 ns
     - 0.731 to 0.881 ns

Routed timing of the same database (``make route-reports``): setup +1.067 ns
(clk_dsp), +2.321 ns (clk_aud), +1.857 ns (hclk) and +6.374 ns (shift) at the
slow corner, hold +0.089 ns at the fast corner. The floor step holds the
earliest sinks. Nothing in the flow pulls a late tree in: the margin at the
ceiling rests on the candidate score, and on this RTL and outline the kept
tree has 0.21 ns.
