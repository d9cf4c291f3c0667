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
