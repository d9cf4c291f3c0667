R10 to R12: release 1.2 on its own register map
===============================================

Runs R8 and R9 (release_1_2.rst) signed off release 1.2's layout except for
one line of the host case, which was generated with release 1.1's register
map: it writes all ones to offset 0x40 and expects zero back, which holds
only before REVISION. The specification's lock now holds that case as the
model's case generator writes it with release 1.2's map. This record covers
the cases on that map, the function checks that R8 and R9 could not give,
and the release run.

The cases
---------

``model/make_cases.py`` now writes every case with the register map of the
newest release, 1.2, and with that of release 1.1 under ``--release 1.1``.
Written into empty folders (``--out``) and compared with ``diff -r``:

- release 1.2's map: nine cases equal the committed ones byte for byte; the
  host case differs in line 76 alone, ``1100004000001200`` where it held
  ``1100004000000000`` (the read of 0x40 after the write of all ones), and
  equals the locked file byte for byte (``cmp``).
- release 1.1's map: all nine equal the committed cases of release 1.1, the
  host case among them (``cmp`` with commit 5f3c59c's); the revision case is
  left out, since release 1.1 has no REVISION.

The host case still checks that the write of all ones is ignored: the read
that follows expects REVISION's value, not the written one.

``signoff run signoff/fmeq.toml --only lock`` beside the lock: PASS, 3 of 3
items, on the working tree with the new host case. In clones of releases 1.0
(f93b4e5) and 1.1 (5f3c59c), the same command fails with 2 of 3 items and
``1 of 45 locked files are missing or changed: tests/cases/host/script.hex``,
the one line above. Their sign-off records R5 and R6 were made beside the
lock of their time.

R10: bench, coverage, mutants and gate-level runs
-------------------------------------------------

R10 is ``signoff run signoff/fmeq.toml -j 8 --only
bench,coverage,mutants,gatesim`` in the working tree with the new cases, on
the build of R8 (release 1.2's layout; the final DEF sha256 5057de1d). It
took 28 minutes, with the gate-level and mutant runs side by side::

   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  gatesim      20 of 20 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1653 s
           note: survivor 30 (all): rtl/fmeq_converter.sv:138: 'step == STEP_DECIDE && resume' stuck at 1, in the logic of u_converter.u_lead_gate.enable
   SIGNOFF PARTIAL fmeq (not signed off): 4 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R6)
     - Release 1.2 (R10)
   * - Lines covered
     - 98.6%
     - 98.572%, 1,381 of 1,401
   * - Branches covered
     - 97.5%
     - 97.496%, 545 of 559
   * - Mutants caught, all
     - 29 of 30 (mutant 30 survives)
     - 29 of 30 (mutant 30 survives), 3 others proved equivalent
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20, 2 others proved equivalent, 1 set aside by rule
   * - Gate-level runs
     - every case, synthesized and final netlists
     - all ten cases, synthesized and final netlists, from seed1, seed2,
       seed3 and ones

The survivor is the one of release 1.1: mutant 30 holds the converter's
lead gate open. The locked bench cannot see it, and the own check ``make
sim-converter-lead`` fails on it (tb/README.rst); it is not one of
sign-off's bench runs.

The REVISION logic
~~~~~~~~~~~~~~~~~~

In the RTL, REVISION is one item of the read-value case of
rtl/fmeq_dsp_registers.sv (line 263) and a constant built of three fields
(metal revision, release major and minor), with no register of its own.

- Lines and branches: sign-off's list of uncovered points (14 lines and
  branches, all in the audio FIFO, the combiner, the converter and its loop,
  the indicator and the stereo decoder) holds no point of the register page.
  The case item of line 263 was hit 113 times in the revision run's line
  data.
- Toggles: sign-off measures lines and branches only. A one-off toggle run
  was made for this record: the bench built by ``make sim-bench-build
  BENCH_DIR=build/bench-toggle VERILATOR="verilator --coverage-toggle"``,
  the host and revision runs each passing with their coverage files, read
  for ``u_dsp_registers.register_read_data``. The constant fields have no
  storage that could toggle; the read-data register bits that carry them
  (19:16 metal revision, 15:12 major, 11:8 minor) each toggle both ways in
  the host run (5 to 17 times each) and, but for bit 15, which REVISION
  holds at zero, in the revision run. Every bit of each field is compared
  as read: the revision case reads the whole word against 0x0000_1200 after
  reset, after each ignored write, after a clk_dsp reset and after test
  mode, and the host case once after the write of all ones.
- Mutants: no drawn mutant falls in the REVISION logic (line 263 or its
  constant). The nearest, mutant 12, holds the register page's access
  decode on (rtl/fmeq_dsp_registers.sv line 79) and is caught by the
  revision run.

R11: the record
---------------

R11 is ``signoff run signoff/fmeq.toml -j 6 --record`` at commit 00c7395 in
the working tree, on the build of R8 (the same final DEF, sha256 5057de1d),
beside R12. It took 3,998 s and ended ``SIGNOFF PASS fmeq: 31 passed; not
applicable: rebuilt, levels, record``. The 16 figures it wrote to
runs/signoff.csv equal R8's to the last digit, so the file did not change
(``git diff`` empty): setup +0.594577 ns, hold +0.087355 ns, power 76.4101
mW (estimate), cell area 462,167 um2, 35,841 synthesized cells. Its
coverage and mutant figures equal R10's.

R12: release run
----------------

R12 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and then ``make
views views-readback THREADS=8`` in a clean clone of commit 00c7395 beside
the lock, with an empty build folder. ``make signoff`` took 5,589 s and
exited 0, the views and their read-back 382 s more, exit 0.

``make base`` took release 1.1 out of commit 5f3c59c and rebuilt it::

   PASS build/base/release_1_1/build/flow/final/fmeq.def: sha256 a599a053bb1c83eac8bdf86f83be36bda6c15b59d9cbc6bc7ffcfe492c2d4d59 (71581307 bytes) equals the recorded checksum

The change stage gave R8's final DEF byte for byte (sha256 5057de1d...9782,
compared with ``sha256sum`` against R8's build). The sign-off run, under the
release bars::

   PASS  lock         3 of 3 items passed, 4 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  frozen       7 of 7 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 1714 s
   PASS  gatesim      20 of 20 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2797 s
   PASS  drc          3 of 3 items passed, 3232 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fmeq: 32 passed; not applicable: rebuilt, levels

(the lines of the other 23 passing checks are left out; rebuilt is N/A since
no rebuilt view is listed, levels since no macro is a hardened block.)
Coverage 98.572% of lines and 97.496% of branches; mutants 29 of 30 (mutant
30 survives) and 20 of 20 in control logic; frozen: base layers, clock tree,
ports, pins, pin order, outline and met5 with 0 changes, cells added,
removed, resized and moved 0, 44 nets rerouted; rtl: 17,120 of 18,236
compare points proved and no difference in 64 random runs of 20,000 cycles;
setup +0.594577 ns and hold +0.087355 ns.

Every own check of ``make signoff`` passed, and each bad case failed as it
must:

- insertion at ss_100C_1v60, func and capture: clk_dsp 2.733 to 2.991 ns
  (skew 0.258 ns), clk_aud 2.781 to 3.050 ns (skew 0.269 ns), ``insertion
  delays PASS``
- synthesized netlist against the RTL: EQUIVALENT; final netlist against
  the synthesized one: EQUIVALENT, register by register; its copy with a
  gate copy held open came out INCONCLUSIVE and failed, as it must
- the start's checksum passed, and failed on a changed DEF
- layer comparison with release 1.1's GDS: ``52 layers compared, 8 differ,
  0 outside``, every differing layer one of mcon, met1 to met4 and their
  vias; the resized copy failed (``6 layers outside the metal change
  differ``)
- new-path slack: ``worst setup 3.799 ns at ss, worst hold 0.602 ns``; the
  bad table failed (``spare_35_4/X: setup -0.100 ns in func``)
- the revision case on the final netlist passed; the copy with metal
  revision bit 16 on the high tie failed (``read of 0040 gave 00011200,
  expected 00001200``)
- the converter lead check passed and failed with the lead gate held open
- port read-back: 221 ports, worst margin 0.064 ns; 81 ports, 4.427 ns
- power at tt_025C_1v80 on the workload run: 76.410 mW (estimate, the SRAMs
  with a typical-only view)

``make views`` wrote every view and ``make views-readback`` read each one
back: GDS (52 layers, 2389.000 x 1842.400 um), the abstract LEF (312 pins),
Liberty of func and shift at three corners (500 and 493 arcs), and the
timing of every mode at ss and ff from the standalone SDC and SPEF with 0
open items.

CI
--

``.ci/run`` in a fresh clone of 00c7395 with an empty HOME passed 5 of 5
steps in 823 s; its function step (lock, design, bench, coverage, mutants)
passed with nothing open.

What was not run or not checked
-------------------------------

- The toggle figures of the REVISION logic come from the one-off run above,
  not from sign-off, and no other unit's toggles were read.
- The frozen check does not name li1, and the layer comparison stands in
  for it there, as in R8 and R9.
- DRC and LVS do not look inside the SRAMs, and the deck's density rules
  were not run, as in release 1.1.
- The timing of paths through the SRAMs, the power and the IR figures are
  estimates.
