Integration notes
=================

These notes are for the chip team that places ``fmeq`` beside the
down-converter, the RDS decoder and the audio DSP. Ports and registers are in
the interface specification (doc/interface.rst).

Clocks and neighbours
---------------------

clk_dsp is shared with the down-converter and the RDS decoder, which exchange
data with ``fmeq`` without retiming. Their budgets therefore count from the
mean clock arrival at the registers, and ``fmeq`` holds its clk_dsp insertion
delay between 2.6 and 3.2 ns from the block pin to every sink, with a skew of
0.6 ns or less, in functional and capture mode. clk_aud is held at or below
3.5 ns to match the audio DSP. The chip's trees must bring the neighbours into
the same windows. The measured insertion delays are in runs/, named by run.

All clock pins and both reset pins sit at the north centre of the block.

Port loads
----------

Every port was timed as driven by a sky130_fd_sc_hd__buf_4 and loaded with
10 fF, which stands for a neighbour's mid-size buffer over a short wire. The
requirements give no figure for these, so a longer wire at the chip level needs
a buffer of its own.

Power
-----

The block has one supply pair (VPWR and VGND on the cells, vccd1 and vssd1 on
the SRAMs), joined on the met5 straps. The chip grid must feed each met5 strap
at both its west and its east end, because the static IR-drop figure was
computed with feed points there and nowhere else. The chip grid's own drop adds
to the block's, so the chip must budget the two together.

Scan and tester timing
----------------------

The block has 40 scan chains on scan_in and scan_out, split by clock domain
and balanced, shifted by scan_clk at 20 MHz. scan_out is 0 while test_mode is
0. test_mode and test_occ_sel are static during a pattern.

A pattern runs as follows:

1. Set test_mode to 1, test_occ_sel to the domain under test (01 for clk_dsp,
   10 for clk_aud, 00 for hclk logic alone), and scan_en to 1.
2. Shift the chains with scan_clk. scan_en and scan_in may change up to 20 ns
   after a rising edge of scan_clk.
3. Set scan_en to 0 and keep scan_clk running. Each root controller resamples
   scan_en on the falling edge of scan_clk, so the change may come anywhere in
   the 20 ns window after either edge. The selected controller then sends
   exactly two pulses of its functional clock, one functional period apart,
   while its clock pin keeps running at speed. For hclk logic, the tester
   gives one scan_clk pulse with scan_en low instead.
4. Keep scan_en low for at least four scan_clk periods, then set it to 1 and
   shift the result out. A controller sends pulses only after it has seen a
   shift, so every pattern starts with one.
5. After the last pattern, set test_occ_sel to 00, then scan_en to 0, and only
   then test_mode to 0. scan_en drives every scan multiplexer directly, so it
   must stay at 0 in functional operation.

clk_dsp and clk_aud must run at their functional frequency throughout a
capture, because the controllers count their pulses on the root clock. The
controllers ignore a second falling edge of scan_en until scan_en has been 1
again.

Resets
------

rst_dsp_n and rst_aud_n may be asserted at any time, and each clears only its
own domain. hresetn is released by the fabric on an hclk edge. The host can
poll STATUS.ready, which ends with ERROR until the clk_dsp logic has finished
its 256-cycle initialization.
