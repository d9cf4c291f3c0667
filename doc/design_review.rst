Design review
=============

The plan was reviewed against the requirements alone, once before design work
and once later, and the signed-off layout was read once more for closure. Each
finding below is a failing case worked through the plan or the layout. The
fixes are in the block specification (doc/spec.rst), the interface
specification (doc/interface.rst), the flow and the testbench. The last column
names the testbench run (``+test=NAME``), simulation or flow run that covers
the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At two lanes a 64-word ring per antenna holds pair n+1 in the slot of
       x(n-63), so tap 63 of lane 1 updates with the wrong regressor. At one
       lane no write time works.
     - high
     - Two 128-word rings per history macro, addressed as
       128 a + (n - d) mod 128.
     - ``lanes`` run: bit-exact MPX with an echo on the last taps and nonzero
       mu, and host readback of the last lane's last weights against the
       model. Only LANES = 2 is simulated, because the bench may not override
       parameters.
   * - R2
     - The fused update reads x_k(n+1) and x_k(n) in each pass cycle, which is
       128 history reads a frame on one port.
     - high
     - Port 1 reads x(n-d), port 0 reads x(n-1-d). The new pair enters delay 0
       from its input register and is written outside the pass.
     - ``workload`` run at one pair per 80 cycles (FIGURE pair_cycles). The
       SRAM-port assertion is not in the bench, because a bench may not reach
       inside the design.
   * - R3
     - rst_dsp_n pulses while a weight write waits. The far half leaves reset,
       still sees req and writes later, and its stray ack completes the next
       transfer with wrong data.
     - high
     - Each half is reset only by its own domain and learns of the other's
       reset through a synchronizer. The hclk half answers ERROR while the far
       side is in reset or initializing. The far half drops a request
       withdrawn before service and serves nothing until it has seen req low.
     - ``reset_dsp``, ``reset_aud`` and ``reset_host`` runs: each reset pulsed
       while a write waits, a read in the first hclk cycle after it, and a
       later readback showing that the ERRORed write never landed.
   * - R4
     - Root gate, mux, three buffers, a unit gate and a bank gate give 2.96 ns
       at ss for a far lane register, and about 3.3 ns with one more buffer.
     - high
     - At most one clock gate between a root controller and any register, a
       tree budget of about 2.8 ns at ss, and the window read without OCV
       derates, with the derated figure beside it.
     - Insertion delay report (``make insertion-report``) in run R2, 2.631
       to 2.988 ns at ss_100C_1v60, and the floorplan check of the final DEF,
       which counts at most one gate between the root mux and each of the
       5,892 scanned registers.
   * - R5
     - A host write to tap 0 granted in frame cycle 2 is overwritten by the
       tap's write-back in cycle 5, while the response is OKAY.
     - medium
     - The host touches a weight macro only when no tap lies between its pass
       read and its write-back.
     - ``host`` run: a weight write stepped one hclk cycle at a time across a
       frame, checked by readback.
   * - R6
     - After rst_dsp_n no frame runs until bb_valid arrives, so a weight write
       waits forever.
     - medium
     - The weight window includes idle time, and the longest wait is one
       frame.
     - ``host`` run: weight write and readback with bb_valid held low after
       reset and in a gap of the stream.
   * - R7
     - With 16-bit weights, 98% of increments round to zero at mu = 2^-8 and
       -6 dBFS, and at mu = 2^-10 the equalizer does nothing. A bit-exact bench
       cannot see it.
     - medium
     - LFSR-dithered rounding of the increment, mirrored in the model, and a
       usable mu per input level in the specification.
     - Model convergence run (``make -C model convergence``), then the same
       stimulus in the ``workload`` run.
   * - R8
     - A converter that slips an extra word gives gaps of 1,024 and 512, and
       the largest gap still reads 1,024.
     - medium
     - Figures audio_cycles_min and audio_cycles_max, both held to 1,024.
     - ``workload`` run.
   * - R9
     - A 0 shifted into a reset synchronizer's second stage clears the whole
       domain during shift.
     - medium
     - In test mode each domain's reset comes from its pin through a mux
       after the synchronizer.
     - Scan shift simulation through every chain (``make check-scan-shift``),
       whose pattern puts 0 into each synchronizer stage. A netlist copy with
       the test-mode reset mux bypassed fails it.
   * - R10
     - A root gate enabled by scan_en runs behind the mux in shift and passes
       a runt edge at the shift-to-capture switch.
     - medium
     - The root gate's test enable is tied low, and the gate opens only in
       functional mode or in the pulse window.
     - Clock-controller simulation with the scan_en edge swept across one
       functional period, counting edges.
   * - R11
     - The pulse-counting registers on the ungated root clock sit near
       0.3 ns, against the 2.6 ns floor.
     - medium
     - They hang on a tree branch delayed into the window.
     - Insertion delay report listing every sink, with the controller
       registers as a group of their own (2.963 to 2.972 ns in run R2).
   * - R12
     - scan_en may change while the 50 ns scan_clk is still high, so the mux
       rises early and every chain shifts one extra bit.
     - medium
     - Each controller resamples scan_en on the falling edge of scan_clk, and
       scan_en may change only in the 20 ns after a rising edge of scan_clk.
     - Clock-controller simulation with scan_en switched 20 ns after a rising
       edge, and shift-mode timing, which times scan_en 20 ns after the rising
       edge.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Weight patterns that act only in the empty part of the band leave y
       unchanged and get no correcting error, so the dither walks them. At
       0.09 LSB^2 per update, one hour of 3.4e9 updates gives about 17,000
       LSB rms, and some of the 256 weight components reach the 16-bit limit.
     - medium
     - A leakage of w 2^-16 per update, rounded with the same dither, in the
       specification, the model and the RTL (CONTROL.leak_enable).
     - Model leakage run in ``make -C model convergence``, and bit-exact MPX
       with leakage on in every bench run.
   * - S2
     - Clearing both bridge halves "at once" on either reset clears the
       clk_dsp half asynchronously while it drives a weight write, and clears
       request state under the running AHB state machine. The FIFO pointers
       have the same hazard.
     - high
     - No half and no FIFO pointer is cleared by the other domain's reset.
       Each learns of it through a synchronizer and clears synchronously in
       its own clock, and the resetting side stays inactive until the other
       has acknowledged.
     - ``reset_dsp``, ``reset_aud`` and ``reset_host`` runs. The crossings
       check of sign-off passed in run R2, with the bridge and FIFO flags
       listed as synchronized levels.
   * - S3
     - Shift holds scan_en at 1 and capture at 0, so no mode times its
       change. A slow path from the south pin to the north-centre controllers
       would make the controller see capture one scan period late, after
       scan_clk has overwritten the loaded pattern.
     - medium
     - In shift mode the constant is set on the controllers' mux selects, and
       scan_en is timed as a switching input (20 ns) to the falling-edge
       resampling registers.
     - Shift-mode timing at sign-off, run R2: scan_en to the clk_aud
       controller's resampling register has 6.231 ns of setup slack at
       ss_100C_1v60.
   * - S4
     - With the source in reset or paused, one reading stops aud_valid and
       another sends silence. An audio DSP that counts aud_valid as its sample
       tick loses samples under the first.
     - medium
     - Once out of reset, the converter sends a word every 1,024 cycles until
       its own reset, silent while starved, with the ratio loop frozen until
       the lead is back at its target.
     - ``reset_dsp`` run (cadence through a clk_dsp reset) and the gap case of
       the ``review`` run.

Layout review
-------------

This reading of the project at the commit of run R2's repeat found six cases.
Runs R4 and R5 sign off the layout of this closure (runs/release_1_0.rst).
L7 and L8 come from the clock-gating work after release 1.0. Run T1 is the
sign-off run of its first layout (runs/gating_2_layout.rst) and run T2 that
of the layout with the tree built through the gates
(runs/gating_3_tree.rst). L9 comes from the integration notes of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - L1
     - The earliest clk_dsp sink (an SRAM clock pin) is 31 ps above the
       window's floor. Any ECO, reroute or placement change can take it out
       of the window.
     - high
     - The tree stage lifts every leaf within the margin (0.1 ns) and a guard
       (0.05 ns) of the floor with a clock buffer, and scores candidate trees
       against the window less margin and guard. The insertion report holds
       the 0.1 ns margin.
     - ``make insertion-report`` (clk_dsp 2.738 to 2.990 ns at
       ss_100C_1v60), and ``insertion-report-bad``, which fails the sinks of
       R2 on the margin.
   * - L2
     - Audio is compared with the model only within 84,000 LSB, so a fault in
       the converter's low bits passes.
     - medium
     - Every audio word in a tracked window must equal the converter
       arithmetic exactly, and tracked windows cover every case (610 words).
       The specification states the exact requirement and keeps the 1%
       figure as accuracy only.
     - Every bench run, and the planted fault of a halved rounding constant,
       which the old bound passes and the bench fails (sign-off faults).
   * - L3
     - The capture check leaves out hclk logic on test_occ_sel 00 and
       captures into running logic.
     - medium
     - The scan run counts the one scan_clk edge of hclk logic on 00, and a
       capture with the equalizer mid-stream (three clk_dsp edges, one
       clk_aud edge, MPX and audio still exact).
     - ``scan`` run on the RTL and both netlists (gatesim), and the planted
       fault of an hclk mux that runs through a capture (sign-off faults).
   * - L4
     - Power is one figure, with no breakdown and no clock-gating coverage.
     - medium
     - ``make power-report`` splits the sign-off power by domain, class and
       unit and gives the coverage (8.7% of registers behind a bank gate).
       Gates for the five largest ungated banks were put into the RTL and
       taken out again, because the trees of that placement missed the
       insertion margin (runs/power_1_breakdown.rst). The banks stay open.
     - ``power-report`` and ``power-report-bad`` on the sign-off run.
   * - L5
     - No spare cells, so a later fix needs new placement.
     - medium
     - 96 groups of spare gates and a tie cell on a 150 um grid, placed after
       the trees, dont_touch, outside the scan chains (doc/floorplan.rst).
     - Sign-off of R4 and R5 with the spare cells in (equivalence, LVS, DRC).
   * - L6
     - The README gives a 10 um die margin where the built margins differ.
     - low
     - The floorplan document gives the margins as built (10.12, 10.34, 10.88
       and 11.84 um) with the site and row grid that sets them.
     - doc/floorplan.rst
   * - L7
     - Synthesis gates 514 of 5,908 registers (8.7%), where the requirements
       ask for clock gating throughout.
     - high
     - The test-mode reset bypass keeps synthesis from taking most enables
       (runs/gating_1_cause.rst), so every bank of eight or more bits that
       holds its value on more than half of the cycles is written behind a
       gate in the RTL, held open in reset. The lane pass pipelines, which
       load on 78% of cycles, stay ungated, with the banks that load on every
       cycle (doc/spec.rst, Test). Runs T1 and T2: 3,879 of 5,908 registers
       gated (65.7%); power 86.96 mW in release 1.0, 77.96 mW in T1 and
       76.41 mW in T2, the layout of release 1.1 (estimates).
     - ``make bank-activity`` and ``power-report`` on runs T1, T2 and R6
       (release 1.1, runs/release_1_1.rst), and ``bank-activity-bad``.
   * - L8
     - Nothing in the tree stage pulls a late tree in, and the margin at the
       clk_dsp ceiling rests on the choice among three candidate trees.
     - high
     - The tree stage copies each bank gate out to its registers before the
       tree is built (at most eight within 50 um) and holds the copies at
       full size while the builder works, so that the tree is balanced
       through them, each in the place of a leaf cell. Early controller and
       SRAM branches get the delay cell nearest to their lead, and six
       candidate trees are scored against the window less margin and guard
       (runs/cts_3_gates.rst). The margin still rests on that choice: two of
       the six candidates held the window on this placement. In run T1 every
       gated register landed a gate delay after the leaves (clk_dsp 2.758 to
       3.259 ns); run T2: clk_dsp 2.732 to 2.990 ns at ss_100C_1v60.
     - ``make insertion-report`` on runs T2 (runs/gating_3_tree.rst) and R6
       (release 1.1, runs/release_1_1.rst).
   * - L9
     - The ID register reads 0x464D_4551 in every release, and the
       integration notes give software no other way to tell release 1.0,
       1.1 or a later revision apart.
     - medium
     - A read-only REVISION register at offset 0x40 of the clk_dsp page,
       which reads zero in releases 1.0 and 1.1: release field 1.2 and a
       metal revision field whose bits each come from a tie output. Release
       1.2 adds it to release 1.1's routed layout in metal alone, through
       spare cells (doc/spec.rst, Releases and metal-only changes).
     - ``revision`` run on the RTL and both netlists (gatesim),
       ``check-revision-netlist`` and its copy with a bit on the wrong tie,
       sign-off's frozen check against release 1.1's layout and
       ``check-base-layers``, in run R8 (runs/release_1_2.rst); closed by
       run R12, the release run of commit 00c7395 in a clean clone, with
       SIGNOFF PASS under the release bars and every own check passing
       (runs/release_1_2_signoff.rst).

Derivative review
-----------------

These findings were worked through the plan of the three-lane derivative
``fmeq_l3`` (block specification, Three-lane derivative). Its runs are V1, the
trial synthesis, V2, the floorplan candidates, V3, the clock-tree trial, V4,
the first full pass, and V5 and later for closure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - D1
     - With a third lane, 40 scan chains cannot all stay within 10% of the
       longest. ``fmeq`` has 5,908 registers and 40 chains of 144 to 151
       flops, with the hclk domain on one chain. A third lane adds about
       1,050 clk_dsp flops, so 40 chains would average about 174 and every
       chain would need at least 157. The hclk chain cannot grow to that, and no
       split of 40 chains among the domains meets the rule.
     - high
     - The chain count ``SCAN_CHAINS`` follows the register count, as a
       parameter whose default is the 40 of ``fmeq``. The derivative sets
       47: 41 clk_dsp, 5 clk_aud and 1 hclk chain.
     - The derivative's chain report from the scan stage, with every chain
       within 10% of the longest (144 to 151 flops, 95.4%), and the scan
       shift simulation through all 47 chains of the final netlist, in run
       V5.
   * - D2
     - The first floorplan candidate turned lane 2's macro pair a quarter
       turn, but the macros are placed only unrotated or mirrored. Their
       read-data pins are on met4 along the north and south edges, and no
       mirror turns those edges to face east, so a pair in the middle band
       reads into the strips above and below it, which hold the logic of
       lanes 0 and 1.
     - medium
     - The pair is placed unrotated. Lane 2's read-data registers are placed
       at the pair's edge nearest its east end, and their distance to the
       combiner is one of the figures that choose between the candidates.
     - Run V2, both candidates placed, with that distance recorded for
       each.
   * - D3
     - The finding took release 1.2's change to exist only as a patch on a
       copy of the RTL, so that a derivative built from the main RTL would
       have no REVISION register.
     - rejected
     - The main RTL carries REVISION, and only the layout of ``fmeq`` got it
       in metal alone, so the derivative is built with it. No change.
     - None, as nothing changes.

Derivative clock root
---------------------

These findings were worked through the amended plan for the derivative's
clk_dsp root, which replaces the released gate and mux by a latch and two
levels of NAND gates (block specification, Root clock controllers). Its runs
are V8, the trials of the new root on V6's placed database, and V9, the
layout from synthesis with the new root (runs/l3_5_fast_root.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - D4
     - Two NAND stages cannot be had behind the released wrappers. Kept
       as a gate, ``fmeq_clock_gate`` needs an AND stage of its own, as
       slow as sdlclkp_4, and changing the bodies of the shared wrappers
       would also change every bank gate and the hclk mux.
     - high
     - One new wrapper, ``fmeq_clock_root``, used only by the clk_dsp
       controller under FMEQ_FAST_DSP_ROOT, holds the latch, NAND(clk,
       latched enable), NAND(scan_clk, select) and the output NAND.
       ``fmeq_clock_gate``, ``fmeq_clock_mux``, the bank gates and the hclk
       mux are unchanged.
     - The derivative's synthesized and final netlists hold the four root
       cells and 1,126 sdlclkp_4 bank and clk_aud gates (gate-check tables
       of V9). ``fmeq``'s synthesized netlist is the same byte for byte
       (sha256 9b39dd64), synthesized again at commit 35321a4.
   * - D5
     - The latch's clock pin sits where the gate's did, about 0.6 ns from
       the pin, below the window's floor, and a latch padded on a branch of
       its own would close well into the NAND's high phase on a delay that
       is not tied to the enable register's.
     - high
     - The latch is one of the controller's own sinks. The tree stage moves
       its clock pin onto the clock net of the pulse-window register, which
       launches the enable, and the controller's sinks are brought to the
       middle of the window, not to its top.
     - The insertion report of V9 lists the latch with the controller's
       sinks (clk_dsp controller, 8 sinks, 2.979 to 2.983 ns at
       ss_100C_1v60 in func and capture), and the tree stage's log names
       the shared net. The gating check at the NAND (D7).
   * - D6
     - Synthesis keeps only the released root's named cells, the tree stage
       restores only the sdlclkp cells and three named muxes, and the
       synthesis dont-use list excludes every dl* cell. A small output NAND
       would lose more than the whole gain.
     - high
     - The four cells are instantiated with fixed names and sizes, held
       untouched in synthesis and, from placement on, held in place below
       the clock pins and against repair. The tree stage stops where a
       root cell is not at its planned size, after the tree and after
       repair. The latch is the one stated exception to the rule against
       latch cells, in synthesis and in sign-off's structure check.
     - Run V9's final netlist: u_latch dlxtn_2, u_clock_nand nand2_4,
       u_scan_nand nand2_2, u_out_nand nand2_8, the clock NAND on the
       clk_dsp port's net.
   * - D7
     - The controller simulation compiled the controller with no defines
       and the released root's models, so it would pass the derivative on
       the released root, and the gating-check script listed only sdlclkp
       enable pins. With a separate latch and gate, the check at the NAND
       is the only guard against a runt pulse.
     - high
     - The controller simulation runs with the derivative's defines and
       the new cells' models, and adds checks of the latched enable and of
       the output against a gate and mux. The gating-check tables carry
       the root NAND's enable pin, and the report requires its check to be
       timed in func and capture.
     - ``make fmeq_l3-sim-clock-control`` passes and its bad copy with the
       latch open on the high phase fails (164 checks). In V9 the root
       NAND's check holds setup 2.257 and hold 3.297 ns at ss_100C_1v60
       and 4.825 and 1.174 ns at ff_n40C_1v95 in func and capture, and
       ``make fmeq_l3-gate-checks-bad`` fails the tables with that check
       untimed.

Compact-outline derivative
--------------------------

These findings were worked through the plan for ``fmeq_c``, the same netlist
in at most 85% of ``fmeq``'s die (block specification, Compact-outline
derivative). Its runs are W1 and W2, the floorplan trials and their clock
trials (runs/fmeq_c_1_floorplan.rst), and W3, the first full pass from
synthesis to sign-off (runs/fmeq_c_2_first_pass.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - C1
     - The tree's depth follows its 5,039 clk_dsp sinks, not the die, so
       the same netlist will most likely keep ``fmeq``'s 2.733 to 2.991 ns,
       0.109 ns under the kept ceiling, on a placement that can move it by
       0.2 to 0.3 ns; a plan that fixes the netlist byte for byte rules out
       the fast root that moved the ceiling in the three-lane derivative.
     - high
     - The clock trial and the routed layout are judged against both
       bounds (2.7 and 3.1 ns for clk_dsp, 3.4 ns for clk_aud) at ss in
       func and capture, controllers' registers and SRAM clock pins
       included, and the fast root with its proof is the stated fallback.
     - W2: the split kept (45 um channels) gives clk_dsp 2.730 to 3.045 ns
       and clk_aud 2.728 to 2.914 ns on its tree stage's database; the
       other split (60 um) failed at 3.276 and 3.459 ns. W3's routed,
       extracted insertion report passes: clk_dsp 2.711 to 2.963 ns (SRAM
       pins 2.714 to 2.824, controller 2.887), clk_aud 2.375 to 2.590 ns.
       The fallback was not needed, and the netlist is ``fmeq``'s
       (``make fmeq_c-check-synth-same``).
   * - C2
     - A trunk delay that lifts a single early SRAM pin to the floor adds
       the same delay to every sink and spends the ceiling's margin.
     - medium
     - Early single sinks are padded at their leaves, as the tree stage
       does; the trunk below the root mux is delayed only when most sinks
       lie low, and only while the latest stays at or under about
       3.05 ns.
     - W3's tree stage log: 29 padding cells, each on one leaf net (4
       clkbuf_2 and 25 clkbuf_8, before the leaf's 1 to 15 sinks), no
       trunk delay; the latest clk_dsp sink stays at 2.963 ns routed.
   * - C3
     - The north centre gap carries about 160 signals, and a 65 um gap
       holds about 155 usable tracks.
     - medium
     - The floorplan document counts the tracks of every gap from the
       LEFs and the grid (scripts/gap_tracks.py) against the signals that
       cross it, and two splits of the goal's row gaps are placed and
       routed globally in place of the fixed smaller trial.
     - The floorplan document's table (north centre gap 261 usable tracks
       at 45 um channels, 193 at 60 um, against 170 to 180 signals); W1's
       global routes, with no gcell edge of any gap over its adjusted
       capacity in either split.
   * - C4
     - Side gaps of 20 um with a 15 um halo leave row stubs without tap
       cells, and the script uses one margin for both axes.
     - medium
     - The floorplan script sets the side margin (``macro_side_margin``,
       29.5 um) apart from the north and south one (40 um). The site grid
       makes the side gaps 29.9 and 30.4 um, so the stubs are 14.9 to 15.4
       um; at 29.0 um the east gap had come out at 28.95 um.
     - W3's floorplan check on the placed and final layouts (macro edge
       rule by axis; the outline rule, whose bad limit fails with
       ``make fmeq_c-check-floorplan-outline-bad``); every stub row has a
       tap or lies beside one that has, as in ``fmeq``; sign-off's DRC and
       LVS of W3.
   * - C5
     - ``fmeq``'s 96 spare groups do not fit the smaller band.
     - medium
     - The rule is kept (150 um grid, off each macro and its surroundings)
       with the three-lane derivative's denser groups at both register
       pages, and the floorplan document gives the count.
     - W3's spare report: 112 groups of 7 cells (784 cells, 4,765 um2), 45
       of them at the two pages.
