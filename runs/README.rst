Layout runs
===========

Each row is one run of the flow that decided something. Slack is at
ss_100C_1v60 with 5% OCV and the specification's uncertainties, in func mode,
with ideal clocks at placement and with the built trees and extracted
parasitics after routing. Hold is the worst hold or removal slack of any mode
at either corner. Overflow is that of a global route on met1 to met4, of the
placed design or ahead of detailed routing. DRC is the count of the router's
checker and, from R1 on, of the kit's deck in the sign-off run. Area is the
core with the utilization at the start of placement (standard cells with taps
and macros, scan-inserted netlist), and the final utilization once routed.
The records beside this file give the paths and the reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS clk_dsp (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um), utilization
     - Record
   * - P1, 24 chains
     - placement
     - +0.918
     - 0
     - -0.306
     - not run
     - not run
     - 2372.2 x 1822.4, 46.0%
     - `place_1_scan.rst`_
   * - P2, 38 chains
     - placement
     - +0.886
     - 0
     - -0.284
     - 0
     - not run
     - 2372.2 x 1822.4, 46.1%
     - `place_2_repair.rst`_
   * - P3, read port to the band
     - placement
     - +0.946
     - 0
     - -0.301
     - 0
     - not run
     - 2372.2 x 1822.4, 46.1%
     - `place_3_orientation.rst`_
   * - P4, complete RTL, 40 chains
     - placement
     - +0.866
     - 0
     - -0.259
     - 0
     - not run
     - 2368.5 x 1819.7, 46.0%
     - `place_4_full_rtl.rst`_
   * - C1 and C2, clock trees
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 2368.5 x 1819.7, 46.0%
     - `cts_1_window.rst`_
   * - R1, first pass to GDS
     - routed, sign-off FAIL
     - +0.490
     - 0
     - +0.067
     - not recorded
     - 0 router, 8 deck (npc.2)
     - 2368.5 x 1819.7, 46.0%
     - `route_1_first_pass.rst`_
   * - R2, second pass to GDS
     - routed, sign-off PASS
     - +1.240
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 46.0%, 47.7% routed
     - `route_2_signoff.rst`_
   * - C3, insertion margin and spare cells
     - clock tree, routed
     - +1.067 (flow report)
     - 0
     - +0.089 (flow report)
     - not recorded
     - 0 router
     - 2368.5 x 1819.7, 46.0%
     - `cts_2_margin.rst`_
   * - G1, RTL clock gates for five banks (taken out)
     - clock tree, routed
     - +1.112 (flow report)
     - 0
     - +0.121 (flow report)
     - not recorded
     - 0 router
     - 2368.5 x 1819.7, 45.9%
     - `power_1_breakdown.rst`_
   * - R3, margin and spares, commit 6247461
     - routed, sign-off FAIL (gatesim, record)
     - +1.235
     - 0
     - +0.073
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 46.0%
     - `release_1_0.rst`_
   * - R4, record run, commit 6b8ff99
     - routed, sign-off PASS
     - +1.235
     - 0
     - +0.073
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 46.0%
     - `release_1_0.rst`_
   * - R5, release 1.0, commit f93b4e5, clean clone
     - routed, sign-off PASS (release)
     - +1.235
     - 0
     - +0.073
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 46.0%
     - `release_1_0.rst`_
   * - T1, bank gates at the tree's leaves, commit e0746d9
     - routed, sign-off FAIL (record) and, as T1r, PASS; insertion report FAIL
     - +1.111
     - 0
     - +0.092
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `gating_2_layout.rst`_
   * - T2, tree built through the gate copies, commit 43eb904
     - routed, sign-off PASS (``--record``); every own check PASS
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `gating_3_tree.rst`_
   * - R6, release 1.1, commit 5f3c59c, clean clone
     - routed, sign-off PASS (release); every own check PASS
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `release_1_1.rst`_
   * - R7, ``make signoff`` at commit 0494d39 on R6's build
     - routed, sign-off PASS; every own check PASS, the final netlist's
       equivalence among them
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `release_1_1.rst`_
   * - R8, release 1.2, metal-only change on release 1.1's layout, commit e6587e1
     - routed, sign-off OPEN (``--record``, the host case's read of 0x40
       listed); every own check PASS
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `release_1_2.rst`_
   * - R9, release 1.2, commit 898c5b5, clean clone
     - routed, sign-off FAIL under the release bars (the four listed misses
       of R8, nothing else); every own check PASS
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `release_1_2.rst`_
   * - R10, release 1.2 with the host case on its own register map, on
       R8's layout
     - sign-off PARTIAL (``--only bench,coverage,mutants,gatesim``), all
       four passed
     -
     -
     -
     -
     -
     -
     - `release_1_2_signoff.rst`_
   * - R11, release 1.2, commit 00c7395, on R8's build
     - routed, sign-off PASS (``--record``, runs/signoff.csv unchanged)
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `release_1_2_signoff.rst`_
   * - R12, release 1.2, commit 00c7395, clean clone
     - routed, sign-off PASS (release); every own check PASS, every view
       read back
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `release_1_2_signoff.rst`_
   * - R13, release 1.2's layout after the derivative's changes, commit
       fe19f8e, on R8's build with the metal-only change rerun
     - routed, sign-off PASS (32 checks, record 18 of 18); final DEF
       5057de1d as before
     - +0.595
     - 0
     - +0.087
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%
     - `l3_4_closure.rst`_
   * - R14, release 1.3 (fmeq and fmeq_l3), commit 8a384ea, clean clone
     - routed, SIGNOFF PASS for fmeq (32 checks) and fmeq_l3 (31 checks),
       ``--release``; every own check of both PASS, every bad copy failing;
       fmeq's final DEF 5057de1d as before; fmeq_l3's figures equal V9's
     - fmeq +0.595, fmeq_l3 +0.743
     - 0
     - fmeq +0.087, fmeq_l3 +0.074
     - 0
     - 0 router, 0 deck
     - fmeq 2368.5 x 1819.7, 45.5%; fmeq_l3 2637.2 x 2026.4, 45.9%
     - `release_1_3.rst`_
   * - R15, release 1.3, commit 269d968 (placement gate fixed), clean clone
     - routed, SIGNOFF PASS for fmeq (32) and fmeq_l3 (31), ``--release``;
       every own check PASS, every bad copy failing; results equal R14's
     - fmeq +0.595, fmeq_l3 +0.743
     - 0
     - fmeq +0.087, fmeq_l3 +0.074
     - 0
     - 0 router, 0 deck
     - as R14
     - `release_1_3.rst`_

   * - R16, release 1.4, commit b9b3bc1, clean clone
     - routed, SIGNOFF PASS for fmeq (32), fmeq_l3 (31) and fmeq_c (31),
       ``--release``; every own check PASS, every bad copy failing; fmeq's
       and fmeq_l3's results equal R15's, fmeq_c's W4's
     - fmeq +0.595, fmeq_l3 +0.743, fmeq_c +1.473
     - 0
     - fmeq +0.087, fmeq_l3 +0.074, fmeq_c +0.090
     - 0
     - 0 router, 0 deck
     - as R15; fmeq_c 2181.3 x 1675.5, 53.4%
     - `release_1_4.rst`_

.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
.. _place_1_scan.rst: place_1_scan.rst
.. _place_2_repair.rst: place_2_repair.rst
.. _place_3_orientation.rst: place_3_orientation.rst
.. _place_4_full_rtl.rst: place_4_full_rtl.rst
.. _cts_1_window.rst: cts_1_window.rst
.. _route_1_first_pass.rst: route_1_first_pass.rst
.. _route_2_signoff.rst: route_2_signoff.rst
.. _cts_2_margin.rst: cts_2_margin.rst
.. _power_1_breakdown.rst: power_1_breakdown.rst
.. _release_1_0.rst: release_1_0.rst
.. _gating_1_cause.rst: gating_1_cause.rst
.. _gating_2_layout.rst: gating_2_layout.rst
.. _cts_3_gates.rst: cts_3_gates.rst
.. _gating_3_tree.rst: gating_3_tree.rst
.. _release_1_1.rst: release_1_1.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_2_signoff.rst: release_1_2_signoff.rst

Three-lane derivative
---------------------

Runs of ``fmeq_l3`` (``make fmeq_l3-TARGET``, build/fmeq_l3), with the same
columns. Its core is 2637.2 x 2026.4 um as built.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS clk_dsp (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um), utilization
     - Record
   * - V1, trial synthesis, commit e0b4dbd
     - synthesis, 46,146 cells, 7,051 registers
     -
     -
     -
     -
     -
     - 2637.6 x 2029.1 derived, 46.0%
     - `l3_1_floorplan.rst`_
   * - V2, lane 2's pair in the middle
     - placement
     - +0.790
     - 0
     - not recorded
     - 0 (151 gcell edges over the adjusted capacity)
     - not run
     - 2637.2 x 2026.4, 46.0%
     - `l3_1_floorplan.rst`_
   * - V2, pair stacked at the west edge
     - placement
     - +0.678
     - 0
     - not recorded
     - 0 (51 gcell edges over the adjusted capacity)
     - not run
     - 2637.2 x 2026.4, 46.0%
     - `l3_1_floorplan.rst`_
   * - V3, clock-tree trial on both placements
     - clock tree, clk_dsp 3.079 to 3.434 ns at best
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 2637.2 x 2026.4, 46.0%
     - `l3_2_clock.rst`_
   * - V4, first full pass, pair in the middle
     - routed, sign-off PARTIAL (28 passed, coverage, mutants and record not
       run, none failed)
     - +0.961
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 2637.2 x 2026.4, 46.0%
     - `l3_3_first_pass.rst`_

   * - V5, second pass, pair stacked at the west edge, outline frozen,
       commit ab31ae2
     - routed, sign-off stopped after electrical failed (4 pins at 0.777 ns
       on the scan enable tree)
     - met (slack 66 of 66; figure not kept)
     - 0
     - met (slack 66 of 66)
     - 0
     - 0 router, deck not reached
     - 2637.2 x 2026.4, 46.0%
     - `l3_4_closure.rst`_
   * - V6, ECO stage with scan_en free on V5's route, commit fe19f8e
     - routed, SIGNOFF PASS (``--record``, 30 passed); every own check PASS
       but the insertion report (clk_dsp 3.066 to 3.407 ns)
     - +1.010
     - 0
     - +0.048
     - 0
     - 0 router, 0 deck
     - 2637.2 x 2026.4, 46.0%
     - `l3_4_closure.rst`_

   * - V7, clock-tree trials on V6's placement (``make fmeq_l3-tree-trials``),
       commit ab31ae2
     - clock tree on a global route: builder 3.089 to 3.326 ns (registers),
       even trunk 3.099 to 3.340, trees of fixed depth from 2.904 to 3.666
       at best, open gates on the ungated registers 3.635 to 3.854, a root
       mux of NAND gates 3.024 to 3.257, one inverting cell for mux and
       first inverter 3.358 to 3.629 (tools/logs/l3_tree_trials.txt)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 2637.2 x 2026.4, 46.0%
     - `l3_2_clock.rst`_

   * - V8, the fast clk_dsp root on V6's placement (``make fmeq_l3-tree-trials``),
       commit c065475
     - clock tree on a global route: root output 0.376 ns (builder behind the
       released root 1.244 ns), clk_dsp registers 2.532 to 2.843 ns, SRAM
       clock pins 2.590 to 2.899 ns (tools/logs/l3_tree_trials.txt)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 2637.2 x 2026.4, 46.0%
     - `l3_5_fast_root.rst`_
   * - V9, layout from synthesis with the fast root, commit c065475
     - routed, SIGNOFF PASS (``--record``, 30 passed); every own check PASS,
       clk_dsp 2.705 to 2.983 ns, skew 0.278 ns
     - +0.743
     - 0
     - +0.074
     - 0
     - 0 router, 0 deck
     - 2637.2 x 2026.4, 45.9%; 48.2% routed
     - `l3_5_fast_root.rst`_

.. _l3_1_floorplan.rst: l3_1_floorplan.rst
.. _l3_5_fast_root.rst: l3_5_fast_root.rst
.. _l3_4_closure.rst: l3_4_closure.rst
.. _l3_2_clock.rst: l3_2_clock.rst
.. _l3_3_first_pass.rst: l3_3_first_pass.rst

Compact-outline derivative
--------------------------

Runs of ``fmeq_c`` (``make fmeq_c-TARGET``, build/fmeq_c), with the same
columns. Its core is 2181.3 x 1675.5 um as built, in a die of 3,739,150 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS clk_dsp (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um), utilization
     - Record
   * - W1, split ``60`` (60 um pair channels), commit 5662b26
     - placement
     - +1.123
     - 0
     - not read
     - 0 (7 edges over the adjusted capacity, none in a gap)
     - not run
     - 2181.3 x 1675.5, 53.4%
     - `fmeq_c_1_floorplan.rst`_
   * - W1, split ``45`` (45 um pair channels), commit 5662b26
     - placement
     - +0.739
     - 0
     - not read
     - 0 (1 edge over the adjusted capacity, none in a gap)
     - not run
     - 2181.3 x 1675.5, 53.4%
     - `fmeq_c_1_floorplan.rst`_
   * - W2, clock trials of both splits
     - clock tree, global route; ``60`` FAIL (clk_dsp to 3.276 ns, clk_aud
       to 3.459 ns), ``45`` PASS (clk_dsp 2.730 to 3.045 ns)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 2181.3 x 1675.5, 53.4%
     - `fmeq_c_1_floorplan.rst`_
   * - W3, first full pass, 45 um channels, 29.5 um side margin, commit
       5662b26
     - routed, SIGNOFF FAIL on the missing record row alone (30 passed)
     - +1.473
     - 0
     - +0.090
     - 0
     - 0 router, 0 deck
     - 2181.3 x 1675.5, 53.4%; 55.9% routed
     - `fmeq_c_2_first_pass.rst`_
   * - W4, W3's layout, ``--record``, commit 03afae8
     - routed, SIGNOFF PASS (30 passed); every own check PASS, clk_dsp
       2.711 to 2.963 ns, skew 0.252 ns
     - +1.473
     - 0
     - +0.090
     - 0
     - 0 router, 0 deck
     - 2181.3 x 1675.5, 53.4%; 55.9% routed
     - `fmeq_c_2_first_pass.rst`_

   * - R16, release 1.4, commit b9b3bc1, clean clone
     - routed, SIGNOFF PASS (31 passed, ``--release``), W3's final DEF
       c3586474 again; every own check PASS
     - +1.473
     - 0
     - +0.090
     - 0
     - 0 router, 0 deck
     - 2181.3 x 1675.5, 53.4%; 55.9% routed
     - `release_1_4.rst`_

.. _fmeq_c_1_floorplan.rst: fmeq_c_1_floorplan.rst
.. _fmeq_c_2_first_pass.rst: fmeq_c_2_first_pass.rst

Release 1.5
-----------

Runs of the repaired RTL at all three levels (repair_1_layouts.rst and
release_1_5.rst), with the same columns. Placed figures are not listed for
these: each level went through the flow to its final layout, and the
figures are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS clk_dsp (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um), utilization
     - Record
   * - X1, three levels, floor at half the nominal ratio, commit 9d51c17
     - ECO stage stopped on DPL-0036 (fmeq); after the decap fix, sign-off
       FAIL on fmeq_l3 (bench, antenna, slew, shift hold), stopped
     - not read
     - not read
     - -0.023 (fmeq_l3, shift)
     - 0
     - not run
     - as below
     - `repair_1_layouts.rst`_
   * - X2, three levels, floor at an eighth, commit aa8e7bb
     - routed; fmeq_l3's antenna gate and fmeq_c's insertion report failed
     - not read
     - not read
     - not read
     - 0
     - 0 router
     - as below
     - `repair_1_layouts.rst`_
   * - X3, fmeq, ``--record``, commit a79c35a
     - routed, SIGNOFF PASS (30), every own check PASS
     - +1.052
     - 0
     - +0.116
     - 0
     - 0 router, 0 deck
     - 2368.5 x 1819.7, 45.5%; 47.6% routed
     - `repair_1_layouts.rst`_
   * - X3, fmeq_l3, ``--record``, commit 23346eb
     - routed, SIGNOFF PASS (30), insertion report FAIL (2.674 ns)
     - not read
     - 0
     - not read
     - 0
     - 0 router, 0 deck
     - 2637.6 x 2029.1, 46.0%
     - `repair_1_layouts.rst`_
   * - X3, fmeq_c, gate copies of six, ``--record``, commit 5bb6569
     - routed, SIGNOFF PASS (30)
     - +0.692
     - 0
     - +0.066
     - 0
     - 0 router, 0 deck
     - 2181.3 x 1675.5, 53.4%; 56.0% routed
     - `repair_1_layouts.rst`_
   * - X4, fmeq_l3, floor padded by the ECO stage, commit 179f6ee
     - final, insertion report PASS
     - not read
     - not read
     - not read
     - 0
     - 0 router
     - 2637.6 x 2029.1, 46.0%
     - `repair_1_layouts.rst`_
   * - R17, release 1.5, commit 179f6ee, clean clone, three levels
     - routed, SIGNOFF PASS fmeq (30) and fmeq_l3 (30); fmeq_c and two
       checks made good after it (record)
     - +1.052, +0.844, +0.692
     - 0
     - +0.116, +0.084, +0.066
     - 0
     - 0 router, 0 deck
     - fmeq's, fmeq_l3's and fmeq_c's as above
     - `release_1_5.rst`_

.. _repair_1_layouts.rst: repair_1_layouts.rst
.. _release_1_5.rst: release_1_5.rst

At placement, the hold column is the removal check of the AHB registers
against hresetn, which arrives with no delay against ideal clocks. It is
repaired with the clock tree, where the clock latency is known. The routed
rows give the sign-off run's figures: the worst setup slack of every mode and
corner with 5% OCV, and the worst hold slack, which lies at ff_n40C_1v95.

Records that are not layout runs: the power breakdown of R2
(`power_1_breakdown.rst`_), the scratch syntheses G0 to G17 that found why
synthesis gated so few banks (`gating_1_cause.rst`_), and the clock-tree
structures tried with the bank gates in, on the tree stage alone
(`cts_3_gates.rst`_).
