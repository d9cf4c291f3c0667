Sign-off of the gated layout (T1)
=================================

Run T1 is ``make -k signoff`` on commit e0746d9, whose RTL puts every bank
that holds its value on more than half of the cycles behind a gate of its
own, and whose tree stage puts copies of the gates at the tree's leaves
(runs/cts_3_gates.rst). The lane pass pipelines stay on the root clock. The
sign-off run took 60 minutes on the built layout.

.. image:: gating_2_layout.png
   :width: 480

The routed block of T1, drawn by ``make layout-image
LAYOUT_IMAGE=runs/gating_2_layout.png`` from its GDS.

Result
------

Sign-off passed 30 checks and failed one, the record::

   FAIL  record       13 of 18 items passed, 0 s
           fail excepted_endpoints: 9766, recorded as 8432 (within 0.02)
           fail power_mw: 77.957, recorded as 86.963 (within 1.74)
           fail synth_cells: 35922, recorded as 38735 (within 775)
           fail timed_endpoints: 51930, recorded as 47828 (within 957)
           fail wire_length_um: 2.5492e+06, recorded as 2.6485e+06 (within 5.3e+04)
   SIGNOFF FAIL fmeq (not signed off): 30 passed; failed: record

runs/signoff.csv held the figures of release 1.0 (run R4), from which these
differ by design. Run T1r (``signoff run signoff/fmeq.toml --record`` on the
same layout) gave SIGNOFF PASS with 30 checks passed, and wrote the new figures.
Release 1.0's figures stay in that file at commit f93b4e5.

Setup slack is +1.111 ns and hold slack +0.092 ns (sign-off's figures), DRC
and LVS are clean, clock slew and port skew pass in every mode, and
equivalence, rtl, gatesim, mutants (one survivor, below) and the planted
faults pass.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``insertion-report``
     - FAIL: clk_dsp 2.758 to 3.259 ns, skew 0.501 ns; clk_aud 2.411 to
       2.890 ns, skew 0.510 ns (ss_100C_1v60, func and capture)
   * - ``gate-checks``
     - PASS: 1,071 clock gates, worst setup and hold slack at or above zero
       in all nine tables (3 modes, 3 corners)
   * - ``bank-activity``, ``power-report``
     - PASS (figures below)
   * - ``equivalence-synth``, ``equivalence`` (placed netlist)
     - EQUIVALENT, both
   * - ``equivalence-final``
     - no answer (exit 2 after its 1,170 s budget, no relation between the
       registers found), so not passed
   * - ``check-floorplan-final``, ``check-route``, ``check-feeds``
     - PASS: at most one gate between a root mux and any of 5,892 scanned
       registers, 40 chains of 144 to 151 flops (95.4%), router DRC 0,
       antennas 0, all 266 feed points listed
   * - ``check-scan-shift``, ``check-four-state``, ``sim-clock-control``
     - PASS on the final netlist and the controllers

The insertion report fails on clk_dsp: the latest gated register reaches
3.259 ns at ss_100C_1v60 in func and capture, against the
specification's 3.2 ns less the 0.1 ns margin. clk_aud and the skew limits
pass. This was the open item ``insertion_window`` in signoff/pending. Release
1.0 keeps the window without these gates. Run T2 (runs/gating_3_tree.rst),
with the tree built through the gate copies, closed it.

Coverage
--------

From ``make bank-activity`` on T1's activity, with the release 1.0 figures of
run R4 beside them:

.. list-table:: Registers behind a bank gate
   :header-rows: 1

   * - Domain or unit
     - Registers
     - Release 1.0 (R4)
     - Main (T1)
   * - clk_dsp
     - 5,027
     - 322 (6.4%)
     - 3,115 (62.0%)
   * - clk_aud
     - 728
     - 72 (9.9%)
     - 630 (86.5%)
   * - hclk
     - 151
     - 120 (79.5%)
     - 134 (88.7%)
   * - u_equalizer
     - 2,851
     - 256
     - 1,105 (38.8%)
   * - u_stereo, u_decimator, u_blanker, u_indicator, u_discriminator,
       u_dsp_registers, u_fifo
     - 2,109
     - 66
     - 1,933 (91.7%)
   * - u_converter, u_aud_registers
     - 611
     - 72
     - 555 (90.8%)
   * - u_ahb
     - 317
     - 120
     - 286 (90.2%)
   * - All
     - 5,908
     - 514 (8.7%)
     - 3,879 (65.7%)

Of the 215 banks of eight bits or more, 142 hold their value on more
than half of the cycles. 138 of them are gated whole. The rest are
listed in the specification (Test) with the reason: two bits of the clk_dsp
configuration and ``tap_valid``, which load on every cycle, and
``u_sine.magnitude``, which follows the pilot phase on every cycle. The lane
pipelines load on 78.2% of cycles, measured on the workload run of the
layout with every lane bank gated (commit ac05a49, the same activity run
that gave the figures of runs/cts_3_gates.rst).

The largest banks, with the share of cycles on which their gate opens (from
the gate's clock pin) or, ungated, the bound on the share on which they
change::

   u_fifo.words                       clk_dsp  384 bits  gated   0.01%
   u_dsp_registers.config_out         clk_dsp  126       124     0.00%
   u_converter.aud_data               clk_aud   48       gated   0.10%
   u_converter.incoming               clk_aud   48       gated   0.12%
   u_converter.result                 clk_aud   48       gated   0.19%
   u_converter.accumulator            clk_aud   43       gated   2.91%
   u_stereo.u_multiplier.product      clk_dsp   41       gated  11.38%
   u_decimator.accumulator            clk_dsp   38       gated  19.55%
   u_decimator.rounded                clk_dsp   38       gated   0.31%
   u_equalizer lane sums (4 banks)    clk_dsp   38 each  no     78.19% (from ac05a49)
   u_equalizer.u_combiner.lane_i/_q   clk_dsp   38 each  gated   1.22%
   u_stereo.accumulator               clk_dsp   38       gated   9.77%
   u_stereo.u_multiplier.partial_low  clk_dsp   34       gated  11.38%
   u_converter.u_loop.scaled          clk_aud   33       gated   0.18%

The whole list is ``make bank-activity`` (build/flow/reports/banks.txt).

Power
-----

From ``make power-report`` on T1 and on R4, at tt_025C_1v80 on the workload
run. Every figure is an estimate: the SRAMs have a typical-only view and
carry 3 mW each of fixed power.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - R4
     - T1
     - Change
   * - Registers
     - 19.005
     - 9.316
     - -9.689
   * - Clock buffers and inverters
     - 9.887
     - 8.099
     - -1.788
   * - Clock gates (36 in R4, 1,071 with the leaf copies in T1)
     - 0.148
     - 2.517
     - +2.369
   * - Root muxes (4, and 21 with the host mux copies)
     - 0.045
     - 0.153
     - +0.108
   * - Registers and clock network together
     - 29.085
     - 20.085
     - -9.000
   * - Combinational logic
     - 12.565
     - 12.553
     - -0.012
   * - SRAM macros (with 24 mW fixed)
     - 45.312
     - 45.318
     - +0.006
   * - Total
     - 86.963
     - 77.957
     - -9.006 (-10.4%)

By domain, clk_dsp goes from 74.22 to 66.35 mW and clk_aud from 12.28 to
11.11 mW. The ungated registers now take 8.06 mW against 18.20. The gate
copies at the leaves cost 2.37 mW of the saving, since each copy's clock pin
toggles on every cycle.

What was not checked
--------------------

Sign-off's mutants passed with one survivor in the whole set: mutant 30
holds the converter's lead gate open (``step == STEP_DECIDE && resume``
stuck at 1), which no bench run sees. It has no better test yet and is
listed. The equivalence checker gave no answer on the final netlist, so the
proof of the gate copies rests on sign-off's own rtl and equiv checks.
Glitch power is left out, and every power figure is an estimate.
