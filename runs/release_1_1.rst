R6: release 1.1
===============

R6 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
commit 5f3c59c with an empty build folder. Commit 5f3c59c holds run T2's
record (runs/signoff.csv, from the layout of 43eb904) and changes no stage of
the layout after 43eb904, only documents and the command list of the CI
script. Every stage ran from synthesis to the GDS, then ``signoff run
signoff/fmeq.toml -j 8 --release``, the project's own checks and the view
read-back. It took 4,157 s and exited 0::

   PASS  bench        15 of 15 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  crossings    12 of 12 items passed, 377 s
   PASS  slack        66 of 66 items passed, 516 s
   PASS  clocks       24 of 24 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 1540 s
   PASS  lvs          10 of 10 items passed, 1709 s
   PASS  power        5 of 5 items passed, 1945 s
   PASS  gatesim      18 of 18 items passed, 2378 s
   PASS  ir           2 of 2 items passed, 2424 s
   PASS  mutants      2 of 2 items passed, 2600 s
           note: survivor 30 (all): rtl/fmeq_converter.sv:138: 'step == STEP_DECIDE && resume' stuck at 1, in the logic of u_converter.u_lead_gate.enable
   PASS  drc          3 of 3 items passed, 3166 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 55 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fmeq: 30 passed; not applicable: lock, frozen, rebuilt, levels
   insertion delays PASS
   PASS  every clock-gating check keeps 0.000 ns in 9 tables
   floorplan check: passed
   SCAN SHIFT PASS: 40 chains of 144 to 151 flops (shortest 95.4% of longest)
   FOUR STATE PASS: no unknown control output in 557.2 us after reset
   CLOCK CONTROL PASS: 32 captures per controller, two pulses one period apart, no glitch
   PASS  the instance table agrees with report.json
   readback ports 221 checked, worst margin 0.064 ns
   CONVERTER LEAD PASS
   the converter lead check failed the lead gate held open, as it must

(the lines of the other 14 sign-off checks, all PASS, are left out here).
The clone lay where the sign-off command finds no lock, so the lock check
was not applicable in R6. ``signoff run signoff/fmeq.toml --only lock`` in a
second clone of 5f3c59c beside the lock gave ``PASS lock 3 of 3 items
passed``.

The record check compared all 18 figures with runs/signoff.csv and found
each within its bar. The figures equal T2's: setup +0.5946 ns (func and
capture at ss_100C_1v60) and +6.413 ns in shift, hold +0.0873 ns at
ff_n40C_1v95, power 76.409 mW, cell area 462,167 um2, wire length
2.541e6 um, die 4,401,494 um2. The insertion report gives clk_dsp 2.732 to
2.990 ns (skew 0.258 ns) and clk_aud 2.781 to 3.051 ns (skew 0.269 ns) at
ss_100C_1v60 in func and capture, and the gate checks give 994 gates with a
worst setup of +0.571 ns and hold of +0.360 ns, as in T2. The final DEF has
sha256 a599a053; T2's build was lost with its machine, so the DEFs were not
compared byte for byte, and the equal figures are what shows that the flow
rebuilt T2's layout.

Clock-gating coverage on R6's final netlist and workload activity (``make
bank-activity``), and power by class at tt_025C_1v80 (``make power-report``,
estimates), against release 1.0's run R4 (R4's coverage by domain from
runs/gating_2_layout.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (release 1.0)
     - R6 (release 1.1)
   * - Register bits behind a bank gate, clk_dsp
     - 322 of 5,027 (6.4%)
     - 3,115 of 5,027 (62.0%)
   * - Register bits behind a bank gate, clk_aud
     - 72 of 728 (9.9%)
     - 630 of 728 (86.5%)
   * - Register bits behind a bank gate, hclk
     - 120 of 151 (79.5%)
     - 134 of 151 (88.7%)
   * - Registers behind a bank gate, all
     - 514 of 5,908 (8.7%)
     - 3,879 of 5,908 (65.7%)
   * - Registers (mW)
     - 19.005
     - 9.193
   * - Clock buffers and inverters (mW)
     - 9.887
     - 7.542
   * - Clock gates and root muxes (mW)
     - 0.193
     - 2.496
   * - Total (mW)
     - 86.963
     - 76.409

CI (``.ci/run`` in a fresh clone of 5f3c59c with an empty HOME) passed 5 of
5 steps in 13.5 minutes.

Equivalence of the final netlist
--------------------------------

``make equivalence-final`` at commit 5f3c59c, run on R6's build, compared
the final netlist with the RTL, with the resets held for eight cycles, and
gave no answer after 1,212 s (exit 2). Its diagnosis named the gate copies
of the tree stage among 984 registers without a partner. The same job
without the reset, comparing the designs after a few settling cycles, gave
no answer either. The job was then changed
(commit ab84c8f): the final netlist is compared with the synthesized one,
register by register, with copies of a clock gate allowed, and the
synthesized netlist with the RTL as before. On R6's build
``equivalence-synth`` and ``equivalence-final`` proved equivalence (exit 0),
the latter register by register with scan_en held at 0, and
``equivalence-final-bad`` failed, as it must (the checker's lines are in
tools/logs/equivalence_final.txt).

The bad case holds the enable of one gate copy of the host address bank at 1.
The checker finds the difference at that bank's registers but ends with
exit 2 rather than 1, so the bad case counts any exit but 0 with the bank
named in the report. These runs were made on R6's build after R6; the
``make signoff`` of R6 did not run them.

Run R7 is ``make signoff THREADS=8`` in the working checkout at commit
0494d39, on a copy of R6's build folder, so that every layout stage was
found up to date by its checksums and none was redone. It took 55 minutes
and exited 0: SIGNOFF PASS with 31 checks passed (the lock among them, 3 of
3, and the record, 18 of 18), and every own check of ``make signoff``
passed, now with ``equivalence-final`` (exit 0) and ``equivalence-final-bad``
(failed, as it must) among them. CI on 0494d39 passed 5 of 5 steps in 14
minutes.

What is not checked
-------------------

The port budget read-back keeps 0.064 ns on haddr[11] (setup into
``u_ahb.hresp`` against the 11 ns input budget of the 20 ns hclk period, in
the ss_100C_1v60 view), where release 1.0's worst port kept 0.273 ns. The
input runs through eight hold-delay cells, since hclk's registers are clocked
about 3 ns after the port. Mutant 30 still survives sign-off's bench runs;
the own check ``sim-converter-lead`` catches it. A bench case written as a
probe, which stepped TARGET_LEAD from 8 to 12 and read the lead in
CONVERTER_STATUS 1,500 and 1,700 pairs later, passed on the RTL and passed
with the mutant planted too, because the mutant makes the register show
TARGET_LEAD. The bench has no step that sees the read position itself, so
the case was not kept. DRC and LVS do not look
inside the SRAMs, the deck's density rules were not run, glitch power is
left out, and every SRAM-related timing, power and IR figure is an estimate.
