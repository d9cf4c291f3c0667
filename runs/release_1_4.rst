R16: release 1.4
================

Release 1.4 holds fmeq at release 1.2's layout, fmeq_l3 at release 1.3's
layout and the compact-outline derivative fmeq_c's first signed-off layout
(runs W3 and W4, runs/fmeq_c_2_first_pass.rst). The release run is the
script below, at commit b9b3bc1, in a clean clone of the repository beside
the lock, with an empty build folder, on a 15-core machine with 47 GB::

   make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=6
   make views views-readback-bad THREADS=8
   make VARIANT=fmeq_l3 views views-readback-bad THREADS=8
   make VARIANT=fmeq_c views views-readback-bad THREADS=8

``make signoff`` at fmeq builds release 1.1 from its commit, the metal-only
change and fmeq's final layout, runs fmeq's sign-off and own checks, and goes
on to the derivatives' ``make VARIANT=... signoff``, fmeq_l3's and then
fmeq_c's, each from its own synthesis; under -j2 fmeq's chain and the
derivatives' go side by side. CI ran on the same commit beside it (below).

Result
------

Started 23:26 UTC; ``make signoff`` ended with exit 0 after 5,237 s, and the
views of the three levels with exit 0 after 5,307 s in all. Memory was not
sampled through the run; 23 GB were in use at one reading with CI beside
it.

::

   SIGNOFF PASS fmeq_l3: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fmeq: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS fmeq_c: 31 passed; not applicable: frozen, rebuilt, levels

All three passed the record check (18 of 18 figures against
runs/signoff.csv) and the goals check (4 of 4, the outline goal among them:
fmeq_c's die_area_um2 of 3,739,151 against at most 3,741,000). Checksums of
the results:

- fmeq's synthesized netlist: sha256 9b39dd64b2bc353f..., as in release
  1.2, and fmeq_c's the same file
- fmeq's final DEF: sha256 5057de1d34c29ad6..., as in release 1.2
- release 1.1's rebuilt DEF: sha256 a599a053..., the recorded checksum
- fmeq_l3's final DEF: sha256 321a2028f5340e83..., as in release 1.3
- fmeq_c's final DEF: sha256 c3586474e215a281..., as in runs W3 and W4

.. list-table::
   :header-rows: 1

   * - Figure
     - fmeq
     - fmeq_l3
     - fmeq_c
   * - Setup, every mode and corner, 5% OCV (ns)
     - +0.595
     - +0.743
     - +1.473
   * - Hold, every mode and corner (ns)
     - +0.087
     - +0.074
     - +0.090
   * - Clock slew at tt_025C_1v80 (ps)
     - 127.73
     - 145.38
     - 134.89
   * - Static IR drop, worst rail (estimate)
     - 0.126%
     - 0.132%
     - 0.121%
   * - Power, workload run, tt (estimate, mW)
     - 76.41
     - 95.79
     - 77.45
   * - Die area (um2)
     - 4,401,494
     - 5,445,823
     - 3,739,151
   * - DRC
     - 0
     - 0
     - 0
   * - Coverage, lines / branches
     - 98.572% / 97.496%
     - 98.572% / 97.496%
     - 98.572% / 97.496%
   * - Mutants, all / control logic
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

Every figure of fmeq and fmeq_l3 equals release 1.3's run R15, and every
figure of fmeq_c equals run W4's. Sign-off noted of fmeq_c that its bench
runs took 49 s in all, over the 40 s past which gatesim and mutants run
slowly; it is fmeq's bench, run beside the other levels' checks.

Own checks, from the run's log, for all three levels: insertion reports
PASS (window and kept margin in func and capture), clock-gating checks PASS
in 9 tables each, floorplan check of the final layouts PASS, scan shift
through every chain of the final netlists PASS (40, 47 and 40 chains),
four-state PASS, clock controller PASS, converter lead PASS with its bad
run failing, final equivalence EQUIVALENT with the held-open gate copy
failing, router and antenna gates (0 net violations), supply feeds (266,
298 and 246 points listed), revision case on the final netlists (BENCH
PASS), power breakdown and bank activity. fmeq's: the start's checksum and
its bad copy, the layer comparison with release 1.1 and its resized copy,
the new-path slack and its bad table, the wrong-tie revision copy failing.
fmeq_l3's: the fast root's controller simulation bad copy (164 checks
failed) and the gate-check report failing the root untimed. fmeq_c's: its
netlist checksum against fmeq's with the changed copy failing, and the
outline rule failing the die limit under its die. Every bad copy failed,
as it must.

The views of all three were written and read back, and each read-back
failed all four of its bad inputs. Worst port-budget margins read back:
fmeq 0.064 ns in func and capture (221 ports) and 4.427 ns in shift (81);
fmeq_l3 0.026 and 4.113 ns (221 and 95); fmeq_c 0.373 and 3.595 ns (221 and
81).

CI
--

``.ci/run`` with an empty HOME in a clean clone of b9b3bc1, beside the
release run: 12 of 12 steps passed in 640 s, fmeq_c's function (lock,
design, bench), its flow through placement with the floorplan and
equivalence checks, the netlist checksum and the outline rule's bad limit,
and its early sign-off among them.
