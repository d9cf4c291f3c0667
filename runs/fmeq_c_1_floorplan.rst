W1 and W2: fmeq_c's floorplan trials and the chosen outline
============================================================

W1 places the goal's outline with both splits of the row gaps of the plan
(``make fmeq_c-candidates``, each in build/fmeq_c/candidates/CHANNEL), from
the synthesized netlist of ``fmeq`` (sha256 9b39dd64, the same file byte for
byte), with scan flops, the scan_out gates and the clock gates in, at commit
5662b26 with the side margin then at 29.0 um. ``60`` keeps ``fmeq``'s 60 um
pair channels, which leave centre gaps of 83.3 um; ``45`` narrows the pair
channels to 45 um and widens the centre gaps to 112.7 um. Each was then taken
through the tree stage (``make fmeq_c-cts`` in the candidate's folder, the
six option sets and the kept one) and W2 is the clock trial of each
(``make fmeq_c-clock-trial``): every clk_dsp and clk_aud sink's arrival at
ss_100C_1v60 in func and capture, on a global route of the tree stage's
database, judged by the insertion report against the window with the 0.1 ns
kept to each bound. ``fmeq``'s figures at the same stage come from the same
scripts on ``fmeq``'s own outline (``make place-reports`` in build/flow).
Layout stages ran at 6 threads (placement at 4), so these trial layouts are
not the released one; the chosen split was laid out again at the release's
8 threads (run W3).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmeq``, same stage
     - split ``60``
     - split ``45``
   * - Die (um), die_area_um2
     - 2389.0 x 1842.4, 4,401,494
     - 2201.78 x 1698.24, 3,739,150
     - 2201.78 x 1698.24, 3,739,150
   * - Utilization at the start of placement, taps included
     - 46.0%
     - 53.4%
     - 53.4%
   * - Centre gaps, pair channels, side gaps (um)
     - 248.9, 60.3, 39.5 to 40.5
     - 83.3, 60.3, 29.0 to 29.5
     - 112.7, 45.5, 29.0 to 29.5
   * - Global route (placed, before the tree), gcell edges over the adjusted
       capacity
     - not read
     - 7 edges by 7 tracks, all with free tracks, all in the logic of the
       band (x 600 to 1,210 um, y 970 to 1,105 um), none in a gap
     - 1 edge by 1 track, with free tracks, in the logic west of the band's
       middle (380, 1,056 um), none in a gap
   * - Nets through the gaps on a global route of the placement (``make
       fmeq_c-gap-report``'s measure, run afterwards on the same
       databases): north centre, south centre, western pair channels,
       eastern pair channels; share of the usable tracks before straps
     - not read
     - 171 (86%), 127 (64%); 89 and 112 (62%, 78%); 63 and 83 (44%, 58%)
     - 176 (65%), 135 (50%); 97 and 92 (89%, 85%); 51 and 82 (47%, 76%)
   * - Worst placed setup path at ss_100C_1v60, 5% OCV and the
       specification's uncertainty, ideal clocks, func and capture
     - +0.764 ns
     - +1.123 ns (u_blanker.difference[14])
     - +0.739 ns (u_blanker.out_sample[15])
   * - Error from the combiner to the lane copies, total and longest
     - not read
     - 3,344 um, 247 um
     - 5,559 um, 391 um
   * - Error fan-out, lanes 0 and 1, longest net
     - not read
     - 96 um, 104 um
     - 195 um, 138 um
   * - Lane sums to the combiner (76 nets a lane), lanes 0 and 1
     - not read
     - 4,196 um, 4,045 um
     - 3,892 um, 3,800 um
   * - clk_dsp sinks, Manhattan from the clock pin, mean and largest
     - not read
     - 1,118 um, 2,708 um
     - 1,137 um, 2,711 um
   * - Kept tree (option set), clk_dsp at ss in func, all 5,039 sinks
     - not run
     - set 2: 2.922 to 3.267 ns; SRAM clock pins 3.042 to 3.267 ns
     - set 3: 2.730 to 3.045 ns; controller 3.034 ns
   * - Kept tree, clk_aud at ss in func, all 732 sinks
     - not run
     - 3.312 to 3.459 ns
     - 2.728 to 2.891 ns
   * - Clock trial against 2.7 to 3.1 ns (clk_dsp) and 3.4 ns (clk_aud)
     - not run
     - FAIL: clk_dsp latest 3.276 ns in capture, clk_aud latest 3.459 ns
       in func
     - PASS in func and capture

The tree stage's six option sets scatter widely on either placement: the
latest clk_dsp sink of the six trees ran from 3.042 to 3.750 ns on ``60``
and from 3.037 to 3.700 ns on ``45``, in the tree stage's own reading. On
``60`` the set that scored best still put the SRAM clock pins and the latest
registers past the kept ceiling and clk_aud past 3.4 ns, which the plan's
fallback (the three-lane derivative's fast clk_dsp root) would have had to
mend with a change of the netlist. On ``45`` the kept tree lies inside both
bounds with the netlist unchanged.

Choice
------

Both splits route globally without overflow, and neither puts an edge over
its adjusted capacity in a gap. ``60`` has the better placed setup margin
(0.36 ns more) and the shorter error nets, since the narrower channels of
``45`` move the western pairs' logic and the combiner's fan-out spreads
further. ``45`` keeps 0.739 ns, 0.025 ns under ``fmeq``'s +0.764 ns at the
same stage; the plan's rule of at least ``fmeq``'s margin is set for an
outline smaller than the goal, and at 0.739 ns a setup miss is not the risk
of this block, whose routed margin was +0.595 ns in release 1.2. The clock
window is the risk (design review C1), and only ``45``'s clock trial passes
it without the fallback. Its north and south centre gaps also hold about
260 usable tracks against the 170 to 180 signals that cross them, where
``60``'s hold 193 (floorplan document, Compact-outline derivative).
``45`` is taken. The measure of the gaps, made after the choice, shows
what it trades: the north centre gap falls from 86% to 65% of its tracks,
and the western pair channels rise from 62 to 78% to 85 to 89%.

The side margin was then raised from 29.0 to 29.5 um, because the site grid
left the east side gap at 28.95 um and its row stubs at 13.8 um, under the
tap distance. At 29.5 um both side gaps are 29.9 to 30.4 um wide and the
stubs 14.9 to 15.4 um, and every stub row gets a tap or lies beside one that
has a tap, in the same alternating pattern as ``fmeq``'s 24 to 25 um stubs.

No smaller outline was placed. The count leaves the north centre gap about
80 tracks above its demand, which is about 35 um of width; at W = 1.3 H that
is at most 3% of the die, and the utilization would pass 55%. The trials
did not show a margin worth spending on it.

.. image:: fmeq_c_split_60.png
   :width: 480

Split ``60``, placed: lane 0 in red, lane 1 in orange, the combiner and
sequencer in pink, the MPX chain in brown and blue, stereo in green, audio
in cyan and the host in olive; the pale bars are the soft blockages over the
channels and centre gaps.

.. image:: fmeq_c_split_45.png
   :width: 480

Split ``45``, placed, with the same colours.

Not checked
-----------

The trials compare one placement and one tree stage each. The scatter
between the tree stage's option sets on one placement (0.7 ns at the latest
sink) is larger than the difference between the splits' kept trees, so the
clock trial decides between the two layouts as built, not between the
splits as such. Wire lengths are half-perimeters of placed pins. The
congestion map was read as the list of gcell edges over their adjusted
capacity; no picture of it was made.
