X1 to X4: layouts of the repaired RTL
=====================================

Release 1.5 mends two faults of release 1.4's RTL: a host read that a reset
of its far domain caught could end OKAY with zero, and at strong converter
loop gains a long baseband gap repeated one word instead of going silent.
Both mends change the netlist, so every level was laid out again from its
RTL with the flow of the time, on a 15-core machine, each level at eight
threads. Runs X1 to X4 are those layouts and their first sign-off runs. The
release run R17 is in release_1_5.rst.

X1: ratio floor at half the nominal ratio
-----------------------------------------

At commit 9d51c17 the bridge target's response word had lost its reset and
the converter's ratio had a floor of 0x009C_4000. The three levels went
through synthesis (fmeq 35,780 cells, fmeq_l3 46,191) to the ECO stage.

fmeq's ECO stage stopped in its second round::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  load_slew27674
   eco: 124 cells set free within 20.0 um of 2 new and resized cells
   [INFO DPL-0035]  FILLER_384_1471
   Error: eco.tcl, 206 DPL-0036

The round had sized a buf_6 driver of a long net one step up, and it found
no room. remove_fillers takes out fill_1 and fill_2 alone, since the decap
fillers are core cells, so every round placed its new and resized cells in
the fill gaps only, at 94.3% of the core fixed. The fallback that frees the
held cells near a new one then freed a decap filler, which found no room
either. Each round now takes the decap fillers out as well, and its filler
placement puts them back (commit 470c26f). All three levels then ended the
stage after two rounds.

A sign-off run of the three levels with ``--record`` (stopped after fmeq_l3's
first results, to free the machine for the next netlist) passed fmeq's bench
(16 of 16 runs), and failed fmeq_l3 on five checks:

- bench, coverage, mutants, power and IR drop on one run::

     BENCH FAIL at 647795.3 ns: RATIO 009c4000 at lead 8 gives an integral of
     4440064, the loop 12288, after: case l3_workload

  l3_workload steps TARGET_LEAD from 8 to 15 at KP 3, for which the loop
  asks 0.28 of the nominal ratio; the floor clipped it, and the bench's loop
  check follows the unbounded formula.
- antenna: ``net36103 on met3 at u_decimator.u_history.u_macro/web0 (ratio
  419.20, at most 400.00)``.
- electrical: 4 pins at 0.7614 ns against the slew limit of 0.75 ns.
- slack: shift-mode hold at ff_n40C_1v95 of -0.023 ns from
  ``ack_read_data[18]`` to ``hrdata[18]``, with the hclk branch of scan_clk
  0.47 ns behind the clk_dsp one.

X2: floor at an eighth, integral held on the floor
--------------------------------------------------

The floor went to 0x0027_1000, below the step above. In the reference model
that floor alone left CONTROL 0x0F44 underrunning 57 words after the stream
returned, since the slower drain wound the integral further, so after a word
whose ratio sat on the floor a negative lead error now leaves the integral
alone (commit aa8e7bb). The model's 4,096 settings all end a 200-word gap in
silence, and l3_workload passes again.

- fmeq and fmeq_c: the ECO stage ended after one round, and the routing gate
  passed (0 router violations, 0 antenna nets in OpenROAD's check).
- fmeq_l3: the routing gate failed on the same macro pin, at a met3 side
  ratio of 409.73, while the router's own check, on which its repair acts,
  passed the net. The antenna stage (commit e3b21cb) reads OpenROAD's check
  of the ECO stage's DEF and puts a diode beside each pin that it names: one
  diode on web0's net cleared it. fmeq_c's layouts since then took one diode
  on the same pin; fmeq's none.
- fmeq_c: the insertion report failed, with clk_dsp at 2.854 to 3.216 ns
  against the 3.2 ns ceiling (3.1 ns kept). About 1,900 sinks lay above
  3.1 ns, so no leaf padding could help. Along a late and an early sink the
  root gate and mux took the same 1.42 ns (derated), and the difference lay
  in the last stage, a bank gate copy: 0.53 ns for a copy of eight registers
  against 0.37 ns for one. The six option sets of the tree stage scored 0.216
  to 0.266, and three more tried on the same placement (slew aim 0.18,
  clusters of 40 within 180 um, skew bound 0.35) scored 0.220 to 1.306. Copies
  of at most six registers scored 0.010 (clk_dsp 2.808 to 3.038 ns, clk_aud
  2.644 to 2.802 ns), copies of four 0.073; fmeq_c takes six (commit
  5bb6569).

.. list-table::
   :header-rows: 1

   * - fmeq_c tree stage, gate copies of
     - best score
     - clk_dsp (ns)
     - clk_aud (ns)
   * - 8, option sets 1 to 6
     - 0.216
     - 2.852 to 3.256
     - 2.964 to 3.301
   * - 8, three more sets
     - 0.220
     - 2.814 to 3.149
     - 3.199 to 3.471
   * - 6
     - 0.010
     - 2.808 to 3.038
     - 2.644 to 2.802
   * - 4
     - 0.073
     - 2.872 to 3.053
     - 3.065 to 3.258

X3: sign-off with ``--record``
------------------------------

Each level in a clone of its commit with the build folder of X2, ``make
VARIANT=... signoff SIGNOFF_FLAGS=--record``:

- fmeq at commit a79c35a: SIGNOFF PASS, 30 checks, and every own check
  passed. Setup +1.052 ns, hold +0.116 ns, clock slew 109.7 ps, IR drop
  0.127%, 77.37 mW (both estimates). Mutants 28 of 30: survivor 20 holds the
  integral gate open on the floor, and survivor 31 is the lead gate held
  open, which the own converter lead check catches.
- fmeq_l3 at commit 23346eb: SIGNOFF PASS, 30 checks, with the slew, hold
  and antenna misses of X1 gone, but the insertion report failed::

     FAIL func ss_100C_1v60 clk_dsp: earliest sink 2.674 ns, under 2.6 ns plus 0.1 ns

  The tree stage had put the earliest sink at 2.766 ns on its global route,
  0.09 ns above the routed figure, where the guard allows 0.05 ns. 35 sinks
  lay under 2.72 ns, mostly lane 2's ``history_data0`` registers and three
  SRAM clock pins.
- fmeq_c at commit 5bb6569: see release_1_5.rst for the figures of its
  layout, which R17 built again.

Survivor 20 got a better test (commit fceac13): ``gap`` now runs at CONTROL
0x0F44 and requires UNDERRUN_COUNT to stay still for 80 words from 40 words
after the restart. A copy of the RTL with the hold switched off fails it with
44 underruns in those words; the RTL passes. A first version of that check
read the count at the restart and failed the RTL too, because it counted the
restart's own wait of 14 words for 8 + TARGET_LEAD samples. A trial RTL that
held the integral in every word without a new sample, traced word by word
through ``gap``, sent no silent word after the restart's wait either; it was
not kept, because the hold on the floor already met the case and had been laid
out.

X4: fmeq_l3 with the floor padded on the routed tree
----------------------------------------------------

A guard of 0.15 ns on the tree stage's padding was tried first: the padding
moved the tree builder's choice to an option set whose clk_aud tree reached
3.614 ns on the global route, so it was dropped. Instead the ECO stage, where
a level sets ``eco_pad_floor``, counts the sinks under the floor plus the
margin and 0.02 ns on its own extraction without derates, and puts a buffer
ahead of them on each leaf (commit 179f6ee). On X3's layout it padded 25
leaves in its first round (``eco: 25 early clock leaves padded``), and the
insertion report passed. fmeq and fmeq_c leave it off.

Not checked
-----------

X1's sign-off run was stopped before fmeq_c and before fmeq's layout
checks. X3's fmeq_l3 layout was not signed off again with the padding; R17
builds and signs it. The 0.09 ns between the tree stage's and the routed
clk_dsp arrivals on fmeq_l3 was not traced to its parts.
