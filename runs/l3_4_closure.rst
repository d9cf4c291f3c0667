V5 and V6: fmeq_l3's second pass and its closure
=================================================

V5 is the second full pass of the derivative, with lane 2's pair stacked
against the west edge and the outline frozen (commit d1a37d1): every stage
from synthesis to the GDS (``make fmeq_l3-gds``), whose final DEF equals that
of the same flow before the outline was frozen byte for byte (sha256
2275f5a7), then ``make -k -j3 fmeq_l3-signoff SIGNOFF_FLAGS=--record``. The
sign-off run was stopped after 17 of its checks had reported, once it had
failed one, so that the fix could go into the next pass:

::

   PASS  slack        66 of 66 items passed, 1028 s
   FAIL  electrical   25 of 28 items passed, 1024 s
     fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew40435/A 0.7774 ns (at most 0.75),
       u_equalizer.u_sequencer.input_level[9]$_DFF_PP0_/SCE 0.7766 ns (at most 0.75)

The four pins are the loads and the driver of one net of the scan enable
tree: ``max_cap36209``, a buf_2 that design repair put in during the ECO
stage, drives 414 um and 0.10 pF to two scan flops and a buffer. The ECO stage
read the functional constraints, whose case analysis holds scan_en at 0, so
the net had no slew there, and the stage reported no miss. With the case
analysis taken off, the flow's extraction reads 0.763 ns on it, and sign-off's
0.777 ns. The routing stage already frees scan_en and test_mode for this
reason, and the ECO stage now does the same (commit fe19f8e).

The own checks of V5 that ran before the stop:

.. list-table::
   :header-rows: 1

   * - Check
     - V5
   * - Scan shift simulation, final netlist
     - PASS, 47 chains of 144 to 151 flops (95.4%)
   * - Four-state simulation
     - PASS, no unknown control output in 557.2 us after reset
   * - Clock-controller simulation
     - PASS, 32 captures per controller, two pulses one period apart, no
       glitch
   * - Equivalence, synthesized netlist with the RTL and final with the
       synthesized, and the final job's bad copy
     - EQUIVALENT, EQUIVALENT, and the copy with a gate held open fails
   * - Revision case (l3_revision) on the final netlist
     - BENCH PASS
   * - Clock-gating checks, 9 tables
     - PASS
   * - Insertion report
     - FAIL, clk_dsp 3.066 to 3.407 ns at ss_100C_1v60 (listed as
       ``insertion_window_l3``)
   * - Floorplan check on the final layout
     - FAIL on lane 2's orientation under the old rule, which held every
       read port to the core's middle; the rule now asks for 100 um of room
       ahead of the read port (commit 38b7d15), and the layout passes it

V6 is the ECO stage again on V5's routed database with that change (only
the ECO stage and the ones after it reran), then the sign-off run with
``--record`` and the own checks.

Sign-off on V6 (``make fmeq_l3-signoff-run SIGNOFF_FLAGS=--record``):

::

   PASS  electrical   28 of 28 items passed, 343 s
   PASS  slack        66 of 66 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 1959 s
   PASS  lvs          10 of 10 items passed, 2292 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_cycles=80 bench_audio_cycles_min=1024 bench_audio_cycles_max=1024
     synth_cells=46136 die_area_um2=5.4458e+06 power_mw=94.55 setup_slack_ns=1.0104
     hold_slack_ns=0.048105
   SIGNOFF PASS fmeq_l3: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - V4 (pair in the middle)
     - V6
   * - Setup at ss_100C_1v60, func and capture / shift
     - +0.961 / +3.852 ns
     - +1.010 / +6.188 ns
   * - Hold, worst of all modes and corners
     - +0.088 ns
     - +0.048 ns (shift, ff_n40C_1v95)
   * - Worst slew at ss_100C_1v60, SRAM pins held to 0.75 ns aside
     - under 0.75 ns
     - under 0.75 ns (V5: 0.777 ns)
   * - Clock-pin slew at tt_025C_1v80
     - 133.95 ps
     - 124.53 ps
   * - clk_dsp insertion at ss_100C_1v60, extracted
     - not measured (3.194 to 3.515 ns on the global route)
     - 3.066 to 3.407 ns, skew 0.341 ns
   * - clk_aud insertion at ss_100C_1v60, extracted
     - not measured
     - 3.018 to 3.248 ns, skew 0.230 ns
   * - Static IR drop, VDD / VSS (estimate)
     - 0.146% / 0.157%
     - 0.123% / 0.124%
   * - Power, l3_workload at tt_025C_1v80 (estimate)
     - 95.84 mW
     - 94.55 mW
   * - Coverage, lines / branches
     - not run in V4 (98.57% / 97.50% on its own)
     - 98.57% / 97.50%
   * - Mutants, all / control logic
     - not run in V4 (30 of 30 / 20 of 20 on its own)
     - 30 of 30 / 20 of 20

The own checks on V6, each from ``make fmeq_l3-TARGET``: the insertion report
fails on clk_dsp (3.407 ns against 3.1 ns) and its two bad inputs fail as
they must; the clock-gating checks pass in 9 tables and fail a margin of 100
ns; the floorplan check on the final layout passes (46.0%, W/H 1.301, 47
chains of 144 to 151, one clock gate at most between a root and a register)
and its clock-gate rule fails a limit of none; the router's last report and
OpenROAD's antenna check are clean; the 298 supply sources match the feed
points and a moved point fails; the synthesized and final netlists are
EQUIVALENT and the copy with a gate held open fails; the scan shift
simulation passes through all 47 chains of the final netlist, and its three
bad copies of the placed netlist fail (the tool that breaks a netlist finds
the spare buffers' open outputs in the final netlist and stops, so the bad
copies are made from the placed one); the four-state simulation passes and
its copy without a reset fails; the clock-controller simulation passes; the
revision case passes on the final netlist; the converter lead check passes
and fails with the lead gate held open; the power breakdown and the bank
report pass and fail their cut inputs. The last two ran after the sign-off
run, since they read its output; in V5 they had been started beside it and
found nothing to read.

fmeq after the derivative
-------------------------

The derivative's changes reach fmeq's layout only through the settings file
that the metal-only change stage reads. ``make final`` for fmeq reran that
stage on it and wrote the final DEF of release 1.2 again (sha256 5057de1d),
and fmeq's synthesized netlist is the same byte for byte (9b39dd64). Run R13,
``signoff run signoff/fmeq.toml -j 4`` on that layout at commit fe19f8e,
ended as release 1.2's runs did:

::

   PASS  frozen       7 of 7 items passed, 2063 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fmeq: 32 passed; not applicable: rebuilt, levels

Not checked
-----------

V5's sign-off run did not reach drc, lvs, ir, gatesim, rtl, mutants and the
timing checks after electrical, since it was stopped; V6 ran them all. The
clk_dsp insertion window stays open (tb/pending, ``insertion_window_l3``).
Figures through the SRAMs, power and IR drop rest on the typical-only SRAM
model and are estimates.
