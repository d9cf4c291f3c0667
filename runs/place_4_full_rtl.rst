P4: the complete RTL with 40 scan chains
========================================

P4 ran the RTL with all units in place, including the equalizer's frame
sequencer and combiner, on the flow of P3. The stereo decoder still drove
diff_filtered from two always_ff blocks (lines 443 and 451), which synthesis
refuses (SV-233), so the run used a copy in which the step-0 load moved into
the second block's case. SCAN_CHAINS was 40 in that copy. Both edits are for
the RTL to make, and the figures below hold until they do.

Register counts
---------------

The complete RTL moved the scannable flops to 5,020 (clk_dsp), 721 (clk_aud)
and 151 (hclk). With 38 chains, the count that P1 chose, the split 32 / 5 / 1
gives clk_aud chains of 144 flops against clk_dsp chains of 157, which is
91.7% and too close to the limit. The best split for each count is now:

.. list-table::
   :header-rows: 1

   * - SCAN_CHAINS
     - clk_dsp / clk_aud / hclk
     - Shortest / longest
   * - 24
     - 20 / 3 / 1
     - 60.2%
   * - 37
     - 31 / 5 / 1
     - 88.9%
   * - 38
     - 32 / 5 / 1
     - 91.7%
   * - 40
     - 34 / 5 / 1
     - 95.4%
   * - 42
     - 36 / 5 / 1
     - 92.1%
   * - 43
     - 37 / 5 / 1
     - 89.4%

40 chains work for both register counts seen so far (92.4% on P1's RTL), so
SCAN_CHAINS = 40 was set in place of 38.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
   * - Synthesized cells (flip-flops)
     - 38,488 (5,908)
   * - Placed cells without taps (buffers and inverters)
     - 41,290 (5,522)
   * - Core, utilization at the start of placement
     - 2368.5 x 1819.7 um, 46.0%
   * - clk_dsp WNS, func and capture (ns)
     - +0.866
   * - clk_aud WNS, func and capture (ns)
     - +1.761
   * - hclk WNS, func (ns)
     - +4.871
   * - scan_clk WNS, shift (ns)
     - +3.418
   * - TNS, every mode (ns)
     - 0
   * - Worst hold, ss_100C_1v60 / ff_n40C_1v95 (ns)
     - -0.259 / -0.064 (removal at hresetn), registers +0.465 / +0.098
   * - Global route overflow, met1 to met4
     - 0 (12.95% of tracks used)
   * - Static IR drop, 10% activity, VDD / VSS
     - 0.68% / 0.33%
   * - Equivalence with the RTL
     - proved, scan_en held at 0

The tightest global-route cell is at the mouth of the channel between lane 0's
macros::

   [INFO GRT-9011] Tightest area (579.6, 1393.8) (607.2, 1421.4) um: 116% of
   what detailed routing can fill; 0.5% of the die is above 100%.

The weight macro's port 0 address and control pins line its west edge, which
faces that channel. Detailed routing will show whether the 60 um channel needs
to be wider there.

Not checked
-----------

Clocks are ideal, routing and DRC were not run, and the IR-drop figure rests on
a flat activity and the SRAMs' typical view, so it is an estimate.
