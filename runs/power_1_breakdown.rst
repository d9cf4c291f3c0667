Power breakdown of R2
=====================

The sign-off run R2 (the flow of commit 64e8ffa) gives one power figure,
86.77 mW at tt_025C_1v80 on the workload run in func mode. Every figure below
is an estimate, because the SRAMs have a typical-only view and each of the
eight macros carries a fixed 3 mW (the sign-off limits' power.macro_mw) on top
of what its Liberty view gives. Glitch power is left out, since the activity
comes from a simulation without cell delays.

scripts/power_report.py reads the sign-off run's per-instance power table, the
final netlist of the same layout and the run's report.json. It adds the fixed
macro power to the table and compares the sum with report.json, and it fails
on a difference over 1%, on a missing file or section, on any line it cannot
parse, and on any cell that is in the netlist but not in the table or the
other way round (fill, tap and decap cells are in the table only). On R2 the
two totals agree to 0.000%. The class sums below also come out equal to the
clock, register, logic and macro figures that report.json gives beside the
total, which supports the split into classes.

How cells are assigned
----------------------

Each register's clock pin is traced back through buffers, inverters and clock
gates to a root mux (the clk_dsp and clk_aud controllers' muxes, the hclk mux
and its clone) or to a clock port, and takes that root's domain. A register
clocked straight from scan_clk is test-only, and the controllers' own
registers, which sit on the ungated root clock, count as clk_dsp or clk_aud.
Clock-network cells are those that drive a net of the clock trees, and take
the domain of the root above them. A combinational cell takes the domain of
the registers and macro pins that it feeds, or of the registers that feed it
if it reaches none. Logic that feeds only scan pins, clock-gate test enables or
mux selects is test-only, and logic that feeds several domains (0.140 mW) is
shared evenly among them. An SRAM takes the domain of its clock pins.

Units come from the register and macro names. Cells that synthesis named
without a hierarchy go to the units whose registers they feed, and clock cells
to the units of the registers below them, in proportion to the count.

Results
-------

.. list-table:: Power by clock domain (mW)
   :header-rows: 1

   * - Domain
     - Clock network
     - Registers
     - Logic
     - Macros
     - Total
     - Share
   * - clk_dsp
     - 8.785
     - 17.442
     - 12.287
     - 35.521
     - 74.034
     - 85.3%
   * - clk_aud
     - 1.009
     - 1.459
     - 0.025
     - 9.790
     - 12.284
     - 14.2%
   * - hclk
     - 0.279
     - 0.070
     - 0.001
     - 0
     - 0.350
     - 0.4%
   * - scan/test only
     - 0
     - 0
     - 0.074
     - 0
     - 0.074
     - 0.1%
   * - unassigned (physical cells, logic that reaches no register)
     - 0
     - 0
     - 0.027
     - 0
     - 0.028
     - 0.0%

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Fixed macro estimate
     - Total
   * - Clock buffers and inverters
     - 597
     - 1.453
     - 8.428
     - 0.000
     - 0
     - 9.881
   * - Clock gates (34 bank, 2 root)
     - 36
     - 0.110
     - 0.037
     - 0.000
     - 0
     - 0.148
   * - Root muxes
     - 4
     - 0.020
     - 0.025
     - 0.000
     - 0
     - 0.045
   * - Registers
     - 5,908
     - 17.634
     - 1.337
     - 0.000
     - 0
     - 18.971
   * - Combinational logic
     - 39,556
     - 4.249
     - 8.165
     - 0.000
     - 0
     - 12.414
   * - SRAM macros
     - 8
     - 21.031
     - 0.204
     - 0.076
     - 24.000
     - 45.311
   * - Physical cells (taps, fill, decap, diodes)
     - 220,090
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.001
   * - Total
     -
     - 44.497
     - 18.196
     - 0.077
     - 24.000
     - 86.770

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Total
     - Share
   * - u_equalizer
     - 2,851
     - 51.140
     - 58.9%
   * - u_decimator
     - 261
     - 13.145
     - 15.1%
   * - u_converter
     - 566
     - 11.635
     - 13.4%
   * - u_stereo
     - 650
     - 3.336
     - 3.8%
   * - u_fifo
     - 434
     - 1.893
     - 2.2%
   * - u_blanker
     - 277
     - 1.425
     - 1.6%
   * - u_indicator
     - 233
     - 1.198
     - 1.4%
   * - u_ahb
     - 317
     - 1.113
     - 1.3%
   * - u_dsp_registers
     - 159
     - 0.827
     - 1.0%
   * - u_discriminator
     - 95
     - 0.587
     - 0.7%
   * - u_aud_registers, the clock controllers, the reset synchronizers and the rest
     - 65
     - 0.473
     - 0.5%

Within the equalizer, lane 0 takes 23.727 mW (1,070 registers), lane 1
23.691 mW (1,034) and the sequencer and combiner 3.723 mW (747). Each lane's
two SRAMs account for 11.8 mW of its share, 6 mW of that the fixed estimate.

The SRAMs are over half of the total, and 24 mW of their 45.3 mW is the fixed
estimate, so the total moves with that figure more than with any layout
change. Of the rest, registers and the clock network together take 29 mW,
against 12.4 mW of combinational logic. A register costs about 3 uW on its
clock pin alone at 75 MHz, whether it loads or not.

Clock-gating coverage
---------------------

A register counts as gated when a bank clock gate (``sdlclkp``) lies between
it and its root mux.

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Behind a bank gate
     - Coverage
     - Power of ungated registers (mW)
   * - clk_dsp
     - 5,027
     - 322
     - 6.4%
     - 16.636
   * - clk_aud
     - 728
     - 72
     - 9.9%
     - 1.457
   * - hclk
     - 151
     - 120
     - 79.5%
     - 0.069
   * - scan_clk only
     - 2
     - 0
     - 0%
     - 0.000
   * - All
     - 5,908
     - 514
     - 8.7%
     - 18.163

The 514 gated bits are the SRAM read-data registers, the AHB slave's read data
and the bridges' request registers. The specification (Test) expects every register bank with
an enable of eight or more bits to be gated, and that is far from the case.
The synthesis log's clock-gating summary (the RTL is unchanged since R2)
accounts for only 840
enable bits: 514 gated, 4 in sets under eight, 38 with a late or untimed
enable and 284 in registers that the RTL marks ``keep``. Every other enable
never reaches the gating step. A scratch synthesis of the audio FIFO on its own,
with its inputs timed, gated the 384 word bits with 25 gates, and a full
synthesis without the register-keeping settings gave the same 34 gates, so
neither the RTL's enable widths nor those settings explain the gap. The cause
was not found.

The five largest ungated groups, ranked by the power of their own registers,
are also the five largest by count. The enable column gives the register type
in the netlist name (``$_DFFE_`` or not).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Power (mW)
     - Enable
     - Why it is ungated
     - Loads
   * - u_fifo.words[*][*]
     - 384
     - 1.145
     - yes
     - Eight 48-bit words, each written under write_accept at its own
       index, so every enable covers 48 bits. No reason in the RTL.
     - One word per audio sample, each word once in eight, so it holds
       for over 99.9% of cycles
   * - u_blanker.line[*][*]
     - 144
     - 0.512
     - yes
     - Nine 16-bit stages shifted together under in_valid (or cleared on
       restart), one 144-bit enable. No reason in the RTL.
     - Once per pair, so it holds for 79 of 80 cycles
   * - u_dsp_registers.config_out[*]
     - 126
     - 0.428
     - mixed
     - Host-written fields, 8 to 32 bits under each register offset, and
       two one-cycle pulses (restart, pilot_load) that load every cycle by
       design. No reason in the RTL for the fields.
     - Only on a host write, so the fields hold nearly always
   * - u_equalizer.u_combiner.lane_q[*][*]
     - 76
     - 0.228
     - no
     - Written under sum_valid, but marked ``keep`` so that each end of
       the macro field has its own copy, and kept registers get no gate
     - Once per pair (end of pass), so it holds for 79 of 80 cycles
   * - u_equalizer.u_combiner.lane_i[*][*]
     - 76
     - 0.228
     - no
     - As lane_q
     - As lane_q

All five hold their value for most cycles, so every one is an RTL fix
candidate, with this breakdown as the reason. An explicit bank gate behind the
clock gate wrapper would cover them whatever synthesis does, and would save up
to about 2.5 mW of register clock power plus part of the leaf clock tree. The
next groups are the lanes' tap pipeline (sum, product, offset, weight update
and the sample register, 30 to 38 bits each), which load on every tap cycle,
64 of the 80 cycles of a pair. A gate there would save little, as the gated
history read-data registers show (4.3 uW a bit against 3 uW for an ungated
register).

Bad inputs
----------

The report was seen to fail on a table cut in the middle of a line, on one cut
at a line end, and on a report.json with the power set to 95 mW::

   FAIL  instance table instances_cut.tsv:131835: 2 fields, not 6
   FAIL  46109 netlist cells are not in the instance table, such as _36582_
   FAIL  the instance table sums to 86.770 mW and report.json gives 95.000 mW

RTL clock gates tried
---------------------

Commit 593799c put the five groups behind eleven gates of the clock gate
wrapper in the RTL (one for each FIFO word, one each for the blanker line, the
clk_dsp configuration and the combiner lane registers), and synthesis kept
them (47 ``sdlclkp`` in the netlist against 36). Three things went wrong:

- The sign-off testbench failed all nine runs (MPX word 2 of the segment
  3ffbe against 00000, CONTROL read back as 0). The blanker line and the
  configuration registers have an asynchronous reset, and their gates were
  closed in reset, so in a simulation that starts in reset they never took
  their reset values. Gates held open in reset mended this.
- The FIFO words written from eight processes became one memory with eight
  write ports, which sign-off's rtl check could not read (``$mem_v2``). A
  register of its own in each generate block mended this.
- On the placement of that RTL, all six candidate clock trees came out 0.15
  to 0.2 ns late (clk_dsp up to 3.35 ns on the global route), past the
  insertion window less its 0.1 ns margin, and two ways of pulling late
  leaves in failed (cts_2_margin.rst).

Commit b53fd89 took the gates out again, so this closure keeps the RTL of the
freeze and the coverage above. The five groups stay open as clock-gating
candidates, worth about 2.5 mW (estimate), together with the question why
synthesis gates so few enables.

Not checked
-----------

Only R2's copied outputs were read for the tables above, not a later run. The
per-pin activity was not at hand, so how often a group loads comes from the
RTL and the specification's rates, not from the workload. The gating cause
rests on three scratch syntheses (the audio FIFO alone, the design without
the register-keeping settings, and the design without the crossing
exceptions, which also gated 514 bits).
