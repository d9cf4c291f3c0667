P2: placement with 38 chains, placer buffering and late repair
==============================================================

P2 ran the RTL of P1 with SCAN_CHAINS = 38 in a copy of the package. The
chains came out at 151 to 158 flops (95.6%), the floorplan check passed, and
the equivalence checker proved the placed netlist equal to the RTL with
scan_en held at 0. Two changes to the placement script came out of it.

Placer buffering
----------------

The placed design had 45,763 cells besides the taps, 9,018 of them buffers
and inverters, against 2,762 after synthesis. Most of the difference was the
timing-driven global placement's own repair::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 32551.219 um^2 (+7.82%)
   6460 rebuffer cells in the placed DEF

With that repair turned off (``-keep_resize_below_overflow 0``), the repair
steps that follow placement reached the same slack with far fewer cells. Since
LANES is chosen from the placed cell count, the script now keeps the netlist
through global placement.

.. list-table::
   :header-rows: 1

   * - func mode, ss_100C_1v60
     - Placer repairs
     - Placer keeps the netlist
   * - clk_dsp WNS (ns)
     - +0.891
     - +0.883
   * - Shift scan_clk WNS (ns)
     - +3.426
     - +3.412
   * - Cells without taps
     - 45,763
     - 41,908
   * - Buffers and inverters
     - 9,018
     - 5,240

Late design repair
------------------

After timing repair and the last legalization the report still showed slew
and load misses, most of them on SRAM pins::

   u_decimator.u_coefficients.u_macro/din0[22]    0.75    1.36   -0.61 (VIOLATED)
   u_equalizer.g_lane[1].u_lane.u_weights.u_macro/dout0[19]    0.03    0.06   -0.04 (VIOLATED)

The first legalization moved cells by up to 101.7 um, and timing repair sized
drivers down, both after design repair had run. A second design repair and
legalization at the end of placement clears them (164 buffers in 163 nets),
with no change in slack.

.. list-table::
   :header-rows: 1

   * - func mode, both corners
     - One design repair
     - Second repair at the end
   * - Max slew misses
     - 22
     - 0
   * - Max capacitance misses
     - 86
     - 0
   * - clk_dsp WNS (ns)
     - +0.883
     - +0.886

Not checked
-----------

The SRAM dout0 pins drive the wrapper's read registers, which the placer does
not hold next to the macro. Their wires now meet the 0.03 pF limit through a
buffer, but that adds delay to the half-period read path, which only the clock
tree stage can judge. Routing and DRC were not run.
