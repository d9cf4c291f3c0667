C1 and C2: clock trees into the insertion window
================================================

clk_dsp has to reach every sink (flops, the SRAM clock pins and the root
controllers' own registers) between 2.6 and 3.2 ns after its pin at
ss_100C_1v60 in func and capture mode, with at most 0.6 ns of skew, and clk_aud
within 3.5 ns and 0.7 ns. The figures here are plain ones, without the 5% OCV
derates, on global-route parasitics during the work and on extracted ones
(max RC) for the results. Two sets of runs decided the clock stage.

C1: the builder with buffers
----------------------------

The tree builder with its default cells, a skew bound of 0.45 ns, leaves of 30
registers within 150 um and a slew aim of 0.2 ns met the window on the
placement of P4 (2.85 to 3.13 ns) and missed it on the next two placements of
the same RTL, by 0.21 and 0.28 ns. The latest paths went through six levels of
``buf_16``, ``buf_12`` and ``clkbuf_16`` cells of 0.4 to 0.48 ns each at the
slow corner, after 1.1 ns from the pin through the root gate and mux::

   1.09   ^ u_dsp_clock.u_mux.u_cell/X (sky130_fd_sc_hd__mux2_8)
   1.26   v clkbuf_0__00515_/Y (sky130_fd_sc_hd__clkinv_16)
   1.60   ^ clkbuf_2_1_0__00515_/Y (sky130_fd_sc_hd__inv_16)
   2.02   ^ clkbuf_3_7_0__00515_/X (sky130_fd_sc_hd__buf_16)
   2.23   ^ clkbuf_4_13_0__00515_/X (sky130_fd_sc_hd__buf_8)
   2.48   ^ clkbuf_5_15__f__00515_/X (sky130_fd_sc_hd__buf_12)
   2.86   ^ clkbuf_6_19__f__00515_/X (sky130_fd_sc_hd__buf_16)
   3.32   ^ clkbuf_leaf_135__00515_/X (sky130_fd_sc_hd__clkbuf_16)

Taking the single-load padding buffers out of that tree lowered the latest
sink only to 3.29 ns, so padding was not the cause. Other attempts that did
not help: leaves of 40, a slew aim of 0.25 ns, letting the builder copy clock
gates, and clock nets on met3 and met4 only. Three side problems showed up on
the way. The builder sizes the bank gates down to ``sdlclkp_1`` with a buffer
behind, scan_clk gets no tree because the functional constraints hold it, and
leaf drivers of the SRAM clock pins sat up to 200 um from the macro, which
took those pins to 160 ps of slew at typical against the 150 ps limit.

C2: clock inverters and balanced branches
-----------------------------------------

With clock inverters alone (``clkinv_16``, ``_8``, ``_4``) each level costs
0.2 to 0.25 ns, and the flops landed between 2.73 and 3.03 ns. The builder
then left the controller registers 0.35 ns and the clk_aud controller 0.6 ns
behind the flops, padded with single-load inverter pairs, so ``cts.tcl`` now
takes one stage (a buffer or an inverter pair) out of any controller or SRAM
branch that lies more than 0.2 ns behind its domain's flops, and puts a delay
cell in front of any that lies that far ahead, re-timing after each round.
Clock gates and root muxes go back to full size, scan_clk gets a buffer at
each of its five loads, and leaf drivers of any register pin over 220 ps of
slew at the slow corner go up one size. Moving the SRAM leaf drivers to the
pins made them up to 0.7 ns later, so a pin that is still over the slew limit
gets a buffer beside it instead.

Because one setting moved by 0.3 ns between placements, the stage now builds
three trees (two of inverters with different leaves, one with buffers) and
keeps the one that ``cts.tcl`` scores closest to the window. On the final
placement of R1:

.. list-table::
   :header-rows: 1

   * - Candidate
     - clk_dsp (ns)
     - clk_aud (ns)
     - Pins over the slew limit
   * - 1, inverters, leaves of 30
     - 2.773 to 3.054
     - 2.642 to 2.788
     - 0
   * - 2, inverters, leaves of 20
     - 2.781 to 3.088
     - 2.824 to 3.067
     - 0
   * - 3, buffers, leaves of 30
     - 3.012 to 3.335
     - 2.571 to 2.946
     - 145

Results
-------

The insertion report reads one table per mode and corner from the final
database with the SPEF of that corner, and judges the plain figures at
ss_100C_1v60 in func and capture. Its lines for R1 in func mode (capture gives
the same numbers; columns are the plain minimum and maximum and the derated
early and late figures)::

   mode     corner         clock     group        sinks    min    max  early   late
   func     ss_100C_1v60   clk_dsp   flops         5020  2.749  3.023  2.611  3.174
   func     ss_100C_1v60   clk_dsp   controller       7  2.982  3.000  2.833  3.150
   func     ss_100C_1v60   clk_dsp   sram            12  2.748  2.836  2.611  2.978
   func     ss_100C_1v60   clk_dsp   skew          5039  0.275         0.563
   func     ss_100C_1v60   clk_aud   flops          721  2.655  2.749  2.522  2.887
   func     ss_100C_1v60   clk_aud   controller       7  2.818  2.819  2.677  2.960
   func     ss_100C_1v60   clk_aud   sram             4  2.645  2.707  2.512  2.843
   func     ss_100C_1v60   clk_aud   skew           732  0.175         0.448
   insertion delays PASS

.. list-table::
   :header-rows: 1

   * - clk_dsp, ss_100C_1v60, extracted
     - C1, buffers
     - C2 (R1)
   * - Earliest sink (ns)
     - 3.123
     - 2.748
   * - Latest sink (ns)
     - 3.409
     - 3.023
   * - Skew (ns)
     - 0.291
     - 0.275
   * - Controller registers (ns)
     - 3.375 to 3.392
     - 2.982 to 3.000

The other corners are in the report beside the slow one. clk_dsp takes 1.506
to 1.640 ns at tt_025C_1v80 and 0.997 to 1.107 ns at ff_n40C_1v95, and clk_aud
1.415 to 1.547 ns and 0.934 to 1.042 ns.

The report was seen to fail on a window that the layout cannot meet
(``make insertion-report-bad``, clk_dsp from 2.0 to 2.4 ns with 0.2 ns of
skew), with exit status 1::

   FAIL capture ss_100C_1v60 clk_dsp: latest sink 3.023 ns, over 2.4 ns
   FAIL capture ss_100C_1v60 clk_dsp: skew 0.275 ns, over 0.2 ns
   FAIL func ss_100C_1v60 clk_dsp: latest sink 3.023 ns, over 2.4 ns
   FAIL func ss_100C_1v60 clk_dsp: skew 0.275 ns, over 0.2 ns

Not checked
-----------

Only the tree of the kept candidate was routed. The branch balancing is timed
on the global route, and the extracted result of a later placement can still
move by some 50 ps, so the latest clk_dsp sink has about 0.18 ns in hand.
