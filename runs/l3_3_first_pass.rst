V4: fmeq_l3's first full pass, and sign-off on it
==================================================

V4 is the first layout of the derivative from synthesis to GDS
(``make fmeq_l3-final fmeq_l3-gds``), with lane 2's pair in the middle of the
western band and the tree of option set 3 (runs/l3_2_clock.rst), and then
``signoff run signoff/fmeq_l3.toml`` on it in every mode, with every check but
coverage, mutants and record (``--only ... --out build/signoff/l3_v4``). The
layout is that of the flow at commit 7fbc94d, and the sign-off configuration
that of commit cf2a0e0, with the supply sources of this grid. Coverage and
mutants were run on their own on the same RTL and cases
(build/signoff/l3_quality).

::

   PASS  slack        66 of 66 items passed, 430 s
   PASS  clocks       24 of 24 items passed, 1525 s
   PASS  electrical   28 of 28 items passed, 424 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  drc          3 of 3 items passed, 3206 s
   PASS  lvs          10 of 10 items passed, 1742 s
   PASS  rtl          7 of 7 items passed, 2312 s
   figures: bench_pair_cycles=80 bench_audio_cycles_min=1024 bench_audio_cycles_max=1024
     synth_cells=46136 die_area_um2=5.4458e+06 power_mw=95.843 setup_slack_ns=0.96103
     hold_slack_ns=0.087787
   SIGNOFF PARTIAL fmeq_l3 (not signed off): 28 passed; not applicable: frozen, rebuilt,
     levels; not run: coverage, mutants, record

Nothing failed. The 28 checks that ran include the bench on the RTL (14 of
14 items), gate-level runs of the synthesized and final netlists (16 of 16),
equivalence of the final netlist with the synthesized one (7,053 of 7,053
registers), the RTL check (5,513 of 7,037 registers proved, the rest over 64
random runs of 20,000 cycles with no difference), crossings, DRC with the
kit's deck, LVS (327,153 instances), antennas, IR drop and the two planted
faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - V4
   * - Setup at ss_100C_1v60, func and capture / shift
     - +0.961 ns (hsel to the host address gate) / +3.852 ns
   * - Hold, worst of all modes and corners
     - +0.088 ns at ff_n40C_1v95
   * - Clock-pin slew at tt_025C_1v80
     - 133.95 ps
   * - Port register skew at ss, clk_dsp / clk_aud / hclk
     - 0.151 / 0.113 / 0.053 ns
   * - Static IR drop, VDD / VSS (estimate)
     - 0.146% / 0.157%
   * - Power, l3_workload at tt_025C_1v80 (estimate)
     - 95.84 mW
   * - Placed logic cells, spare cells aside
     - 55,414 (812 spare cells)
   * - Router violations, antenna nets
     - 0, 0

The size check counts 45,509 cells against its bound of 150,000, 1.5 times
the 100,000 that the specification's limits plan, which is twice the plan's
estimate (listed in tb/pending as ``limits_cells_l3``).

What V4 decided
---------------

The only target missed is the clk_dsp insertion window, which sign-off does
not judge. V4's tree reached 3.19 to 3.52 ns on the global route, and the
clock-tree trial had already found the stacked pair 0.08 to 0.17 ns earlier,
so the second pass (V5) moves lane 2's pair to the west edge. V4 also
declared the derivative's RTL freeze: the RTL is that of commit b93b9b4, and
the outline of V4's floorplan step (core 2637.64 x 2029.12 um, die 2657.64 x
2049.12 um, die_area_um2 5,445,823) is held in flow/fmeq_l3.tcl from commit
d1a37d1 on.

Not checked
-----------

The project's own checks (insertion report, scan shift simulation,
equivalence jobs, floorplan and scan balance) were not run on V4's layout;
they run on V5. Timing and power figures through the SRAMs rest on their
typical-only model and are estimates.
