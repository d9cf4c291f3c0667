R3 and R4: closure with margin, and release 1.0
================================================

R3 and R4 sign off the layout of the closure work: the insertion floor in the
tree stage, the spare-cell stage after the trees, and the outline frozen in
the settings (cts_2_margin.rst). The RTL is that of the freeze. Both runs
build the same layout, because the flow repeats exactly at eight threads.

R3: sign-off in the working build
---------------------------------

R3 is ``signoff run signoff/fmeq.toml -j 8`` on the build of commit 6247461.
Every check of the layout passed. Two failed:

- gatesim (6 of 18): the testbench and its case scripts were replaced while
  the run was under way, so the netlist runs read new scripts with the old
  bench (``unknown script operation 59``). A run of ``--only gatesim`` with
  the new bench on the same netlists passed 18 of 18.
- record (16 of 18): cell_area_um2 rose from 479,507 to 489,630 um2 (2.1%,
  the 672 spare cells and the floor buffers), and excepted_endpoints from
  8,412 to 8,432. R4 records the new figures.

The faults check had nothing to run, because the two planted faults joined
the configuration after R3 started. For the same reason it is not known which
bench the mutant runs of R3 compiled, so their 30 of 30 stands for neither.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Setup slack, worst mode and corner
     - +1.240 ns
     - +1.235 ns
   * - Hold slack, worst mode and corner
     - +0.087 ns
     - +0.073 ns
   * - clk_dsp insertion at ss_100C_1v60 (plain)
     - 2.631 to 2.988 ns
     - 2.738 to 2.990 ns
   * - Power (estimate)
     - 86.77 mW
     - 86.96 mW
   * - IR drop, VDD and VSS (estimate)
     - 0.154%, 0.162%
     - 0.154%, 0.162%
   * - Cell area
     - 479,507 um2
     - 489,630 um2
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20

R4: the record
--------------

R4 is ``signoff run signoff/fmeq.toml -j 8 --record`` on the build of commit
6b8ff99, whose layout a clean rebuild of the same commit reproduced byte for
byte (final DEF sha256 c1260f4f). A release run may not write the record, so
R4 wrote runs/signoff.csv for it. It took 50 minutes::

   PASS  bench        15 of 15 items passed
   PASS  slack        66 of 66 items passed
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2929 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 75 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fmeq: 30 passed; not applicable: frozen, rebuilt, levels, record

Both planted faults failed the bench, as they must::

   converter_low_bits caught by bench:run/test=workload: tracked audio word 0 is 084be6078ec5, found nowhere in the model, nearest 084be7078ec5 ...
   host_capture_clock caught by bench:run/test=scan: hclk logic took at least 2 scan_clk edges in the capture with test_occ_sel 00, expected 1 ...

Worst slack of each mode over the three corners, from R4's slack check, next
to R2:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup R2
     - Setup R4
     - Hold R2
     - Hold R4
   * - func
     - +1.240 ns
     - +1.235 ns (ss)
     - +0.087 ns
     - +0.073 ns (ff)
   * - capture
     - +1.240 ns
     - +1.235 ns (ss)
     - +0.087 ns
     - +0.073 ns (ff)
   * - shift
     - +6.231 ns
     - +6.339 ns (ss)
     - not recorded
     - +0.113 ns (ff)

Power by class on the workload run at tt_025C_1v80 (estimates), from ``make
power-report`` on R2 and R4:

.. list-table::
   :header-rows: 1

   * - Class
     - R2 (mW)
     - R4 (mW)
   * - Clock buffers and inverters
     - 9.881
     - 9.887
   * - Clock gates and root muxes
     - 0.193
     - 0.193
   * - Registers
     - 18.971
     - 19.005
   * - Combinational logic, spare cells included
     - 12.414
     - 12.565
   * - SRAMs, 24 mW of it fixed
     - 45.311
     - 45.312
   * - Total
     - 86.770
     - 86.963

The insertion delays at every corner are in cts_2_margin.rst and in the
integration notes. The project's own checks on R4's layout passed:
``make insertion-report`` (with the 0.1 ns margin), ``check-floorplan-final``,
``check-route``, ``check-feeds``, ``check-scan-shift`` on the final netlist,
``check-four-state``, ``sim-clock-control``, ``power-report`` and
``views-readback``. ``power-report-bad``, ``views-readback-bad`` and
``insertion-report-bad`` were seen to fail on their bad inputs.

R5: release 1.0
---------------

R5 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
f93b4e5, the commit that records R4, with an empty build folder. Every stage
ran from synthesis to the GDS, then ``signoff run signoff/fmeq.toml -j 8
--release``, the project's own checks and the view read-back. It took 4,096 s
and exited 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  crossings    12 of 12 items passed, 360 s
   PASS  slack        66 of 66 items passed, 505 s
   PASS  clocks       24 of 24 items passed, 987 s
   PASS  power        5 of 5 items passed, 1182 s
   PASS  gatesim      18 of 18 items passed, 1527 s
   PASS  ir           2 of 2 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 1773 s
   PASS  rtl          7 of 7 items passed, 1796 s
   PASS  lvs          10 of 10 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 3193 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 37 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fmeq: 31 passed; not applicable: frozen, rebuilt, levels
   insertion delays PASS
   SCAN SHIFT PASS: 40 chains of 144 to 151 flops (shortest 95.4% of longest)
   FOUR STATE PASS: no unknown control output in 557.2 us after reset
   CLOCK CONTROL PASS: 32 captures per controller, two pulses one period apart, no glitch
   PASS  the instance table agrees with report.json
   readback gds top fmeq layers 52 bbox 2389.000 x 1842.400 die 2389.000 x 1842.400
   readback ports 221 checked, worst margin 0.237 ns

Its figures equal R4's (setup +1.2352 ns, hold +0.0735 ns, power 86.963 mW,
cell area 489,630 um2, die 4,401,494 um2), and its final DEF has the same
sha256 (c1260f4f) as R4's build. Mutants: 29 of 30, with 4 more proved
equivalent and the survivor the equivalent mutant 19 of the converter
history register, and 20 of 20 in control logic. Sign-off set one mutant of
each draw aside (numbers 4 and 105), and they count in neither score.

Not run or not checked: DRC and LVS inside the SRAMs, the deck's density
rules, and timing at other than nominal clock frequencies. Every SRAM-related
timing, power and IR figure is an estimate.
