V1 and V2: fmeq_l3's trial synthesis and lane 2's floorplan candidates
=======================================================================

V1 is the synthesis of the derivative's RTL (``make fmeq_l3-synth``, the
same script and settings as fmeq, with FMEQ_LANES=3 and FMEQ_SCAN_CHAINS=47)
at commit e0b4dbd. It gives 46,146 cells and 7,051 registers, where fmeq's
synthesis of the same script gives 35,849 and 5,908, so the third lane
brings 1,143 registers and 10,297 cells. fmeq placed 42,692 logic cells from
its 35,849, which scales to about 55,000 placed cells for the derivative,
10% above the plan's estimate of about 50,000.

The floorplan step derives the core from the scan-inserted netlist at 46%
utilization and W = 1.3 H: 497,075 um2 of cells with taps and scan twins and
1,907,126 um2 of macros give a core of 2637.6 x 2029.1 um, close to the
plan's 2,615 x 2,010 um.

V2 places both candidates of the plan for lane 2's pair
(``make fmeq_l3-candidates``, each in build/fmeq_l3/candidates/NAME) from
the same synthesized netlist, and reads their figures with
flow/candidate_figures.tcl from the placed database. Both keep fmeq's two
rows of four macros. In ``middle`` the pair sits side by side in the middle
of the western band, unrotated, at the columns of lanes 0 and 1. In ``west``
it is stacked against the west edge, the upper macro unrotated and the lower
one mirrored, so that each read port faces the strip beside it. In both the
baseband pins are split around the macro at the middle of the west edge,
antenna A above it and antenna B with bb_valid below.

.. list-table::
   :header-rows: 1

   * - Figure
     - middle
     - west
   * - Lane 2 read registers (128 cells on dout0 and dout1) to the combiner's
       centre, Manhattan, centroid and farthest
     - 728 um, 1,328 um
     - 773 um, 1,329 um
   * - Error from the combiner to the lane copies (49 and 53 nets), total
       and longest half-perimeter
     - 17,860 um, 661 um
     - 21,005 um, 709 um
   * - Error fan-out copy to lane register, longest, lanes 0, 1, 2
     - 229, 55, 63 um
     - 137, 64, 78 um
   * - Lane sums to the combiner (76 nets a lane), total, lanes 0, 1, 2
     - 5,927, 4,017, 4,460 um
     - 4,376, 3,957, 4,261 um
   * - Global route, gcell edges over the adjusted capacity
     - 151 by 188 tracks, all with free tracks
     - 51 by 60 tracks, all with free tracks
   * - Worst placed setup path at ss_100C_1v60, ideal clocks
     - +0.790 ns
     - +0.678 ns
   * - clk_dsp sinks (6,186), Manhattan from the clock pin, mean and largest
     - 1,432 um, 3,355 um
     - 1,332 um, 3,294 um

``middle`` is taken. Its error fan-out is 15% shorter in all and its longest
error net 48 um shorter, lane 2's read registers lie 45 um closer to the
combiner, and its worst placed path keeps 0.11 ns more. Neither overflows:
the global route keeps a free track on every gcell edge, and the edges over
the adjusted capacity lie at the east end of lane 2's pair, where the
combiner's total and the lane 0 sums pass between the pair and the logic
band. The stacked pair leaves only 140 um strips above and below it, and its
port 0 pins of both macros face one 60 um channel. The sink spread is about
the same in both, since the farthest sinks are the south-west and south-east
corners either way.

.. image:: l3_floorplan_middle.png
   :width: 480

``middle``: lane 0 in red, lane 1 in orange, lane 2 in purple, the combiner
and sequencer in pink, the MPX chain in brown and blue, stereo in green,
audio in cyan and the host in olive.

.. image:: l3_floorplan_west.png
   :width: 480

``west``, with the same colours.

Not checked
-----------

The candidates were compared at placement, before any clock tree, so the
half-period read paths from the macros, which depend on the SRAM clock
latency against the read registers', were not compared. Lengths are
half-perimeters of the placed pins, not routed lengths.
