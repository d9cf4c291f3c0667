R14 and R15: release 1.3
========================

Release 1.3 holds fmeq at release 1.2's layout and the derivative fmeq_l3
with the fast clk_dsp root (runs/l3_5_fast_root.rst). Each release run is
the script below, in a clean clone of the repository beside the lock, with
an empty build folder, on a 15-core machine with 47 GB::

   make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=6
   make views views-readback-bad THREADS=8
   make VARIANT=fmeq_l3 views views-readback-bad THREADS=8

``make signoff`` at fmeq builds release 1.1 from its commit, the metal-only
change and fmeq's final layout, runs fmeq's sign-off and own checks, and goes
on to ``make VARIANT=fmeq_l3 signoff``, which builds the derivative from
synthesis and runs its sign-off and own checks; under -j2 the two go side by
side.

Attempts before R14
-------------------

Two starts at commits 228822e and 79bbea7, and a third at 3b8dd1f that ran
for 31 minutes, stopped on own checks that ran ahead of their inputs under
-j: the scan shift simulation before the final netlist, the power and bank
reports before the sign-off run, and the layer comparison with release 1.1
before the final GDS (its prerequisite named a variable that is set further
down). The base rebuild also read the present RTL file list that this make
exports. Commits 3021c68, 79bbea7, 3b8dd1f and 32840a6 fixed them; in the
third attempt the derivative's sign-off had passed (31 checks).

R14: commit 8a384ea
-------------------

Started 17:04 UTC; ``make signoff`` ended with exit 0 after 3,451 s, and the
views of both levels with exit 0 after 3,501 s. Peak memory in use on the machine, with CI beside it, was 27.2 GB.

::

   SIGNOFF PASS fmeq_l3: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fmeq: 32 passed; not applicable: rebuilt, levels

Both runs passed the record check (18 of 18 figures against
runs/signoff.csv), and the derivative's goals check (4 of 4, the outline
goal of die_area_um2 at most 5,446,000 among them). Checksums of the
results:

- fmeq's synthesized netlist: sha256 9b39dd64b2bc353f..., as in release 1.2
- fmeq's final DEF: sha256 5057de1d34c29ad6..., as in release 1.2
- release 1.1's rebuilt DEF: sha256 a599a053..., the recorded checksum
- fmeq_l3's final DEF: sha256 321a2028f5340e83...

The derivative's figures equal run V9's (setup +0.743 ns, hold +0.074 ns,
power 95.79 mW by estimate, clock slew 145.377 ps, IR drop 0.132%, 45,710
synthesized cells, 98.572% of lines and 97.496% of branches, mutants 30 of
30).

Own checks, from the run's log:

- fmeq: clock control, four-state, converter lead and its bad copy, the
  start's checksum and its bad copy, floorplan on the final layout, scan
  shift through 40 chains, insertion delays, the layer comparison with
  release 1.1 and its resized copy, the spare paths and their setup-miss
  copy, the revision case and its wrong-tie copy, equivalence of the final
  netlist and its gate-held-open copy, supply feeds (266 points), the power and bank
  reports, and the read-back of every view (221 ports at 0.064 ns and 81 at
  4.427 ns at worst): all passed, and every bad copy failed.
- fmeq_l3: clock control with the fast root and its open-latch copy (164
  checks failed), four-state, converter lead and its bad copy, floorplan on
  the final layout, scan shift through 47 chains of 144 to 151 flops,
  insertion delays (clk_dsp 2.705 to 2.983 ns, clk_aud 3.124 to 3.321 ns at
  ss_100C_1v60), gating checks in nine tables with the root NAND and their
  two bad inputs, equivalence of the final netlist and its bad copy, supply
  feeds (298 points), the revision case, the power and bank reports, and the
  read-back of every view (221 ports at 0.026 ns and 95 at 4.113 ns at
  worst): all passed, and every bad copy failed.
- The views of both levels were written and their read-back failed all four
  bad inputs, as it must.

CI at commit 8a384ea (``.ci/run`` in a fresh clone beside the lock, empty
HOME, beside R14) passed 8 of 9 steps in 567 s: the derivative's flow step
failed, since the placement gate listed the fast root's latch D as an
unconstrained endpoint in shift mode, where clk_dsp is held at 0 and the
latch's GATE_N with it. The gate counted only CLK and CLK_N as clock pins.
Commit 269d968 counts GATE_N too, as the view read-back already did; the
layout and sign-off are not affected.

R15: commit 269d968
-------------------

The release run. Started 18:44 UTC, while CI ran beside it at the same
commit; ``make signoff`` ended with exit 0 after 3,373 s, and the views of
both levels with exit 0 after 3,424 s.

::

   SIGNOFF PASS fmeq_l3: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fmeq: 32 passed; not applicable: rebuilt, levels

The results equal R14's: fmeq's synthesized netlist sha256 9b39dd64, its
final DEF sha256 5057de1d, fmeq_l3's final DEF sha256 321a2028; setup
+0.595 / +0.743 ns and hold +0.087 / +0.074 ns (fmeq / fmeq_l3), power 76.41
/ 95.79 mW by estimate. The same own checks as in R14 passed, the same 11
bad copies failed as they must, and the read-back of both levels' views
failed all four bad inputs. CI at this commit passed 9 of 9 steps in 577 s.
