P1: first placement, scan balance and scan enable
=================================================

The first synthesis of the full RTL at LANES = 2 gave 38,997 cells with 5,935
flip-flops (384,315 um2 of standard cells). The floorplan script sized the core
to 2372.2 x 1822.4 um for 46% at the start of placement, and the flow ran
through placement in about 30 seconds. The stereo decoder did not elaborate at
the time (diff_filtered had two drivers), so the run used a copy with the
second driver removed, and its figures are provisional.

Scan chains
-----------

The stitcher reported::

   scan: 4982 786 151 flops over 20 3 1 chains, shortest 57.6% of longest

The hclk domain holds only 151 scannable flops, so its single chain is the
shortest one. Every chain must be within 10% of the longest, which caps the
longest at 167 flops, and that takes 30 clk_dsp chains and 5 clk_aud chains.
No split of 24 chains can do it. The best split for each count is:

.. list-table::
   :header-rows: 1

   * - SCAN_CHAINS
     - clk_dsp / clk_aud / hclk
     - Shortest / longest
   * - 24
     - 20 / 3 / 1
     - 57.6%
   * - 36
     - 30 / 5 / 1
     - 90.4%
   * - 38
     - 32 / 5 / 1
     - 95.6%
   * - 40
     - 34 / 5 / 1
     - 92.4%
   * - 41
     - 35 / 5 / 1
     - 89.9%

SCAN_CHAINS = 38 was set, which keeps the most margin against small
changes in the register count. P2 ran with it.

Scan enable
-----------

In shift mode the worst scan_clk path ended at a controller's falling-edge
resampling register::

   20.000   20.000 v input external delay
    0.093   20.093 v scan_en (in)
    0.335   20.428 ^ rebuffer1/Y (sky130_fd_sc_hd__inv_8)
   ...                (seven more inverters and buffers)
    0.384   23.313 v rebuffer329/Y (sky130_fd_sc_hd__inv_4)
            23.315 v u_dsp_clock.shift_select$_DFF_NN0_/D
            23.938   data required time
             0.624   slack (MET)

These registers have half a scan_clk period after the 20 ns input budget, but
the placer had built one tree for all 5,953 scan enable pins and hung them nine
levels deep. The scan insertion now gives the port net to the two resampling
registers and one root buffer (scan_enable_root), both kept from the placer's
rebuffering, and the tree for the scan muxes and clock gates grows below that
buffer.

.. list-table::
   :header-rows: 1

   * - Shift mode, ss_100C_1v60
     - Before
     - After
   * - scan_clk WNS (ns)
     - +0.624
     - +3.423
   * - Worst path
     - scan_en to the resampling register
     - scan_en to the resampling register

Not checked
-----------

Clocks are ideal at placement, so the scan_clk latency at the resampling
registers, which moves this half-period path, is not yet known. The removal
check of the AHB registers against hresetn (-0.306 ns at the slow corner) is
left to the clock tree stage.
