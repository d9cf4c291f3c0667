Sign-off of the tree built through the gate copies (T2)
=======================================================

Run T2 is ``make -k signoff SIGNOFF_FLAGS=--record`` on the layout of commit
43eb904, whose RTL is that of run T1 (runs/gating_2_layout.rst). Only the
tree and ECO stages differ from T1:

- The tree stage makes the bank-gate copies before the tree is built, at
  most eight registers of one bank within 50 um each, and holds them at full
  size while the builder works, so that it balances gated and ungated
  registers together (commit 90f88f9, runs/cts_3_gates.rst). Early
  controller and SRAM branches get the delay cell nearest to their lead.
  Candidates 1 and 3 of the six held the window on the global route, and
  candidate 1 was kept.
- The ECO stage runs in rounds, each extracted and timed again (commit
  91eef1e), takes the drivers of nets of 400 um or more whose slowest sink
  lies above the slew limit less 15% one size up (d7bb3ea), and frees only
  the cells that it locked (43eb904). On this layout it took two rounds:
  127, then 21, then no slew and load misses, with 20 and 4 drivers sized
  up.

The sign-off run took 48 minutes on the built layout, and the project's own
checks 13 more.

.. image:: fmeq_layout.png
   :width: 480

The routed block of T2, drawn by ``make layout-image`` from its GDS.

Result
------

Sign-off::

   PASS  placement    4 of 4 items passed, 373 s
   PASS  electrical   28 of 28 items passed, 579 s
   PASS  slack        66 of 66 items passed, 583 s
   PASS  clocks       24 of 24 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 1691 s
   PASS  gatesim      18 of 18 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2308 s
           note: survivor 30 (all): rtl/fmeq_converter.sv:138: 'step == STEP_DECIDE && resume' stuck at 1, in the logic of u_converter.u_lead_gate.enable
   PASS  drc          3 of 3 items passed, 2778 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fmeq: 30 passed; not applicable: frozen, rebuilt, levels, record

(lines of the other 22 checks, all PASS, left out here). Setup slack is
+0.595 ns at ss_100C_1v60 and hold slack +0.087 ns at ff_n40C_1v95, both in
every mode; T1 had +1.111 and +0.092 ns. The setup slack went to the tree:
the worst path runs from ``u_equalizer.u_combiner.out_i[5]``, whose gate copy
of eight registers takes 0.49 ns at ss_100C_1v60, to ``ei_low[25]``, behind a
copy of two registers whose clock arrives 0.36 ns earlier (late and early
derates applied). The
specification asks for setup of at least zero, and the run keeps 0.595 ns.

The project's own checks of ``make signoff`` all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``insertion-report``
     - PASS: clk_dsp 2.732 to 2.990 ns, skew 0.258 ns; clk_aud 2.781 to
       3.051 ns, skew 0.269 ns (ss_100C_1v60, func and capture, plain)
   * - ``gate-checks``
     - PASS: 994 clock gates, worst setup +0.571 ns and hold +0.360 ns over
       the nine tables (3 modes, 3 corners)
   * - ``check-floorplan-final``, ``check-route``, ``check-feeds``
     - PASS: at most one gate between a root mux and any of 5,892 scanned
       registers, 40 chains of 144 to 151 flops (95.4%), router DRC 0,
       antennas 0, all 266 feed points listed
   * - ``check-scan-shift``, ``check-four-state``, ``sim-clock-control``
     - PASS on the final netlist and the controllers
   * - ``power-report``, ``bank-activity``
     - PASS (figures below)
   * - ``views-readback``
     - PASS: every view written and read back

``sim-converter-lead`` and its bad run (commit 8f07532, tb/README.rst) came
after T2's commit and were run on their own: the first passes, the second
fails with mutant 30 planted, as it must.

Insertion delays
----------------

From ``make insertion-report`` on T2's extracted parasitics, every sink of
each clock in func mode (capture gives the same figures for clk_dsp and
clk_aud):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Plain (ns)
     - Derated, early to late (ns)
     - Skew, plain (ns)
   * - clk_dsp
     - ss_100C_1v60
     - 2.732 to 2.990
     - 2.595 to 3.139
     - 0.258
   * - clk_dsp
     - tt_025C_1v80
     - 1.495 to 1.633
     - 1.420 to 1.715
     - 0.138
   * - clk_dsp
     - ff_n40C_1v95
     - 1.007 to 1.112
     - 0.957 to 1.167
     - 0.105
   * - clk_aud
     - ss_100C_1v60
     - 2.781 to 3.051
     - 2.642 to 3.203
     - 0.269
   * - clk_aud
     - tt_025C_1v80
     - 1.519 to 1.682
     - 1.443 to 1.766
     - 0.163
   * - clk_aud
     - ff_n40C_1v95
     - 1.022 to 1.141
     - 0.970 to 1.198
     - 0.119
   * - hclk
     - ss_100C_1v60
     - 3.100 to 3.237
     - 2.945 to 3.399
     - 0.137

Against the window of 2.6 to 3.2 ns at ss_100C_1v60 with 0.1 ns kept to each
bound, clk_dsp keeps 0.132 ns to the floor and 0.210 ns to the ceiling. In
shift mode scan_clk reaches every register 3.14 to 4.35 ns at ss_100C_1v60,
and sign-off's clocks check passes in every mode.

Coverage
--------

``make bank-activity`` gives the same coverage as T1, since the RTL is the
same: 3,879 of 5,908 registers behind a bank gate (65.7%; clk_dsp 3,115 of
5,027, 62.0%; clk_aud 630 of 728, 86.5%; hclk 134 of 151, 88.7%), against 514
(8.7%) in release 1.0. By unit and bank, and with the reasons for the banks
left open, see runs/gating_2_layout.rst and the specification's Test section.

Power
-----

From ``make power-report`` at tt_025C_1v80 on the workload run. Every figure
is an estimate: the SRAMs have a typical-only view and carry 3 mW each of
fixed power.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - R4 (release 1.0)
     - T1
     - T2
     - T2 less R4
   * - Registers
     - 19.005
     - 9.316
     - 9.193
     - -9.812
   * - Clock buffers and inverters
     - 9.887
     - 8.099
     - 7.542
     - -2.345
   * - Clock gates (36, 1,071, 994)
     - 0.148
     - 2.517
     - 2.365
     - +2.217
   * - Root muxes
     - 0.045
     - 0.153
     - 0.131
     - +0.086
   * - Registers and clock network together
     - 29.085
     - 20.085
     - 19.231
     - -9.854
   * - Combinational logic
     - 12.565
     - 12.553
     - 11.860
     - -0.705
   * - SRAM macros (with 24 mW fixed)
     - 45.312
     - 45.318
     - 45.318
     - +0.006
   * - Total
     - 86.963
     - 77.957
     - 76.409
     - -10.554 (-12.1%)

By domain, clk_dsp takes 64.85 mW (74.22 in R4), clk_aud 11.04 mW (12.28)
and hclk 0.45 mW. The ungated registers take 7.98 mW, against 18.20 in R4.

What was not checked
--------------------

Sign-off's mutant 30 still survives its bench runs; the own check
``sim-converter-lead`` catches it (tb/README.rst). The equivalence checker's
result on the final netlist is in the README. Glitch power is left out, and every
power figure is an estimate.
