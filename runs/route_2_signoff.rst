R2: second pass to GDS, first whole sign-off run that passes
============================================================

R2 is the flow of commit 64e8ffa run from an empty build folder: synthesis,
floorplan, scan insertion, grid, placement, the three tree candidates, shift
hold, routing, extraction, the ECO stage, the final views and the GDS. The
whole chain took about five minutes on eight threads, and the sign-off run 41
minutes, 18 of them in the DRC deck. It carries the fixes that R1's failures
called for (see `route_1_first_pass.rst`_).

.. _route_1_first_pass.rst: route_1_first_pass.rst

Result
------

The run ended with::

   SIGNOFF PASS fmeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the 16 figures to runs/signoff.csv, which holds them for the
next run to compare. The lines that carry the main figures::

   setup/func/ss_100C_1v60   | 1.2401 ns (at least 0), u_indicator.product[0]$_DFFE_PP_/Q to u_indicator.mute_product[31]$_DFFE_PP_/D
   hold/func/ff_n40C_1v95    | 0.086957 ns (at least 0), bb_data[45] to u_equalizer.u_sequencer.pair_a[13]$_DFFE_PP_/D
   setup/shift/ss_100C_1v60  | 6.2307 ns (at least 0), scan_en to u_aud_clock.shift_select$_DFF_NN0_/D
   hold/shift/ff_n40C_1v95   | 0.11406 ns (at least 0), u_ahb.u_dsp_host.req_write_data[2]$_DFFE_PP_/Q to u_ahb.u_dsp_host.req_write_data[3]$_DFFE_PP_/SCD
   slew/func/tt_025C_1v80    | 129.53 ps (at most 150), u_ahb.u_aud_host.req_address[0]$_DFFE_PP_/CLK; 0 of 5906 pins over
   drop/VDD                  | 0.15372 % (at most 3), 2.77 mV at clkbuf_0__00515_ (968.3, 1079.84)
   drop/VSS                  | 0.16206 % (at most 3), 2.92 mV at clkbuf_5_1_0__00515_ (1108.6, 1147.84)
   total                     | 86.77 mW on the run test=workload, mode func, corner tt_025C_1v80
   lines                     | 98.52 % (at least 90), 1331 of 1351 covered
   branches                  | 97.799 % (at least 90), 622 of 636 covered
   all                       | 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
   control                   | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Every path that touches an SRAM is an estimate, because the macros have a
typical timing view only, and so are the power and the IR drop, which take
each macro as 3 mW. The DRC deck does not look inside the SRAMs, and LVS takes
them as black boxes. Neither the deck's density rules nor glitch power were
checked.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - R1
     - R2
   * - Setup, worst of all modes and corners (ns)
     - +0.490
     - +1.240
   * - Hold, worst (ns)
     - +0.067
     - +0.087
   * - DRC markers of the kit's deck
     - 8 (npc.2)
     - 0
   * - Antenna nets over the ratio
     - 14
     - 0
   * - Pins over the slew limit
     - 26
     - 0
   * - Checks failed
     - 9
     - 0

The R1 classes were antenna, electrical, parasitics, power, ir, drc, gatesim,
rtl and record, and every one has passed here with the fix that R1's record
names. The worst setup path of R2 lies inside the indicator. R1's worst path
was not kept, so the 0.75 ns gain is not traced to one change.

Layout
------

The router ended with no violations after its optimization passes, and the
global route before it had 10 gcell edges over their adjusted capacity, all
with free tracks. Antenna repair put in 340 diodes and 258 repeaters, and
OpenROAD's own antenna check of the final DEF found no violation. The rows
were at 47.7% before the filler cells, against 46.0% at the start of
placement. The insertion report kept clk_dsp between 2.631 and 2.988 ns at
ss_100C_1v60 (skew 0.357 ns, controller registers at 2.963 to 2.972 ns) and
clk_aud between 2.639 and 2.852 ns (skew 0.213 ns), plain figures on the
extracted trees, in func and capture mode.

The project's own checks on this layout: the floorplan check of the final
DEF, the insertion report, the scan shift simulation of the final netlist
through all 40 chains, the four-state simulation and the clock-controller
simulation passed. The floorplan check first failed chain 39, because repair
had cloned the hclk root mux (``clone_1_u_host_clock_u_cell``) and the
check's clock trace stopped there. The trace now follows cloned root cells,
and names any flop whose domain it cannot find.

Repeat from a clean checkout
----------------------------

``make signoff`` in a fresh clone of commit 38bddaa rebuilt every stage from
synthesis to the GDS and ran the sign-off command and the project's own
checks in 52 minutes. The layout picture came out byte for byte the same,
and the sign-off run compared its figures with runs/signoff.csv::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fmeq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in that clone, which lay outside the
project's usual place.

Mutants
-------

Two mutants survived in R2. Mutant 19 inverts bit 14 of the converter history
register in the cycles where the register is not loaded. The low half of each
history word is used in the cycle after the load, when that bit is wrong, and
the high half one cycle later, when the register has toggled back, so no
output can show it. It stays listed. Mutant 25 selects the clk_aud controller
for capture on test_occ_sel = 00 instead of 10, which the bench did not
observe at the ports. The scan run now counts the edges that each domain takes
in a capture (tb/README.rst, Capture pulses) and fails on that mutant, and the
gate-level runs of sign-off pass with it on R2's final netlist.
