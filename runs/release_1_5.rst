R17: release 1.5
================

Release 1.5 carries the mended RTL at all three levels, laid out again from
synthesis (runs X1 to X4, repair_1_layouts.rst). The release run is the
script below, at commit 179f6ee, in a clean clone of the repository beside
the lock, with an empty build folder, on a 15-core machine with 47 GB::

   make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6
   make views views-readback-bad THREADS=8
   make VARIANT=fmeq_l3 views views-readback-bad THREADS=8
   make VARIANT=fmeq_c views views-readback-bad THREADS=8

It ran with ``--record`` rather than ``--release``, because every layout is
new and runs/signoff.csv had to be written again; a release run may not
write it. The two differ in that bar alone, and nothing was open.

Result
------

Started 14:05 UTC; ``make signoff`` ended after 3,241 s with exit 2, and the
views of the three levels after 3,526 s in all, each with exit 0::

   SIGNOFF PASS fmeq_l3: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS fmeq: 30 passed; not applicable: frozen, rebuilt, levels, record

fmeq_l3's own checks stopped at the final equivalence job's bad copy::

   [eqcheck] Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_ahb.write$_DFF_PN0_:data differs, with registers that no name pairs
   the final job failed without naming the host address bank (exit 2)

The job did fail the planted copy, and named ``write``, a register of the
host address bank whose copy was planted. The rule looked for an address bit
alone, so it failed, and ``make signoff`` stopped before fmeq_c's level.
The views step then built fmeq_c from synthesis. Commit ccdb93a lets the
rule name any register of that bank (``address``, ``target_aud`` or
``write``). In R17's clone at that commit:

- fmeq's and fmeq_l3's own checks were run again on R17's build with ``make
  -k``: every one passed, and every bad copy failed as it must.
- ``make -k VARIANT=fmeq_c signoff SIGNOFF_FLAGS=--record`` ran fmeq_c's
  sign-off and own checks on R17's build of it: SIGNOFF PASS (30 checks, the record being
  written), every own check passing and every bad copy failing.

Sign-off's mutants on fmeq_l3 left survivor 20 (the integral hold on the
floor switched off), because ``l3_gap`` ran at CONTROL 0x0D64. Commit 59f654b
moves it to 0x0F44, as ``gap`` is on fmeq, where R17's mutants caught it::

   signoff run signoff/fmeq_l3.toml --only bench,coverage,mutants,gatesim --record -j 6

on R17's build gave bench 16 of 16, coverage 98.71% of lines and 97.67% of branches, mutants 30 of 30 and 20 of 20 in control logic and gatesim 20 of 20 (SIGNOFF PARTIAL, as ``--only`` reports).

Checksums of the results, each equal to the run before it on the same
sources (X3 and X4):

- synthesized netlist of fmeq and fmeq_c: sha256 79e212ad2c2a6a37...
- fmeq_l3's synthesized netlist: sha256 9acca3ac81aeaa60...
- fmeq's final DEF: sha256 a922f5f86d3cca63...
- fmeq_l3's final DEF: sha256 947ec4d326122a13...
- fmeq_c's final DEF: sha256 430180c4729f5652...

.. list-table::
   :header-rows: 1

   * - Figure
     - fmeq
     - fmeq_l3
     - fmeq_c
   * - Setup, every mode and corner, 5% OCV (ns)
     - +1.052
     - +0.844
     - +0.692
   * - Hold, every mode and corner (ns)
     - +0.116
     - +0.084
     - +0.066
   * - clk_dsp insertion at ss (ns)
     - 2.784 to 3.064
     - 2.725 to 3.001
     - 2.800 to 3.007
   * - clk_aud insertion at ss (ns)
     - 2.873 to 3.156
     - 2.975 to 3.308
     - 2.557 to 2.719
   * - Clock slew at tt (ps)
     - 109.7
     - 128.6
     - 114.6
   * - IR drop, worst rail (estimate)
     - 0.127%
     - 0.147%
     - 0.120%
   * - Power, workload, tt (estimate, mW)
     - 77.37
     - 94.61
     - 77.53
   * - Wire length (um)
     - 2,519,202
     - 3,343,812
     - 2,415,229
   * - Coverage, lines and branches
     - 98.71% and 97.67%
     - 98.71% and 97.67%
     - 98.71% and 97.67%
   * - Mutants, all and control
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20 in R17; 30 of 30 and 20 of 20 with ``l3_gap`` at 0x0F44
     - 29 of 30 and 20 of 20
   * - rtl check, compare points on random cycles
     - 1,120 of 18,239
     - 1,528 of 21,782
     - 1,120 of 18,239
   * - Port budget read-back, func and capture / shift (ns)
     - 0.214 / 3.958
     - 0.387 / 4.500
     - 0.213 / 3.894

DRC 0, LVS match and no antenna net at every level. fmeq's surviving mutant
is 31, the lead gate held open, which the own converter lead check catches.
Figures through the SRAMs, power and IR drop rest on the typical-only view
and 3 mW each, and are estimates.

CI
--

``.ci/run`` in a fresh clone of commit 7f5a303 with an empty HOME passed 12
of 12 steps in 753 s, beside the release run, and in 686 s at commit
53c3150, which holds the record.

Not checked
-----------

The release run itself did not reach fmeq_c's sign-off; that ran on R17's
build afterwards, as above, and so did fmeq_l3's bench, coverage, mutants
and gatesim with the moved case. No run was made with ``--release``.
