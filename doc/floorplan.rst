Floorplan and power grid
========================

``fmeq`` is a flat rectangle whose width is 1.3 times its height. Data enter
at the west edge and leave at the east edge, so the equalizer fills the western
half and the MPX and audio units the eastern half. The layout is built by the
scripts in flow/, which find every macro, port and region by query. The
settings named below are in flow/settings.tcl.

Outline
-------

The core was sized at the RTL freeze so that standard cells, tap cells and
macros filled 46% of it in the scan-inserted netlist, at a width of 1.3 times
its height. The floorplan step runs before scan insertion, so it adds the area
that the scan flops and the scan_out gates will add, and the tap cells' share
of the rows. That gave a core of 2369.0 x 1822.4 um, which is now frozen in
the settings (``frozen_core``), so a later RTL keeps the die and every row. The
step still prints the size that 46% would give and the utilization of the
frozen core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, scan-inserted estimate
     - 416,210 um2
   * - Macros, 8 x 479.78 x 397.5 um
     - 1,525,700 um2
   * - Core (W x H), as built
     - 2368.54 x 1819.68 um, 4,309,985 um2, W/H = 1.302
   * - Die (W x H)
     - 2389.0 x 1842.4 um, die_area_um2 = 4,401,494
   * - Utilization at the start of placement
     - 46.0%, taps included

The die is the asked core plus 10 um on each side (``die_margin``). The core
then snaps to the placement grid, whose sites are 0.46 um wide and whose rows
are 2.72 um high. Its lower-left corner moves up to the next site and row
(10.12 and 10.88 um), and its width and height drop to whole sites and rows
(5,149 sites, 669 rows). The margins as built are therefore:

.. list-table::
   :header-rows: 1

   * - Edge
     - Margin
   * - West
     - 10.12 um
   * - East
     - 10.34 um
   * - South
     - 10.88 um
   * - North
     - 11.84 um

The specification's limit on die_area_um2 is 4,401,500 um2, which this die
meets by 6 um2, so the outline cannot grow.

Spare cells
-----------

After the clock trees, the spare stage (flow/spares.tcl) places one group of
spare gates every 150 um over the standard-cell area, for fixes made in metal
alone. The grid is centred in the core, and a group is left out wherever it
would fall within a macro's halo plus 20 um, so the channels between the
SRAMs keep their room. Each group holds two ``inv_2``, one ``nand2_2``, one
``nor2_2``, one ``mux2_2`` and one ``buf_4``, and a ``conb_1`` whose low output
holds every input of the group. The outputs are left open. There is no spare
flop, because a flop with a tied clock would be an unconstrained endpoint.
The spare cells are marked dont_touch, so repair neither removes nor resizes
them, and they are not scan flops, so the chains never reach them.

.. list-table::
   :header-rows: 1

   * - Item
     - Without spare cells
     - With spare cells
   * - Groups
     - 0
     - 96 (672 cells)
   * - Area
     - 0
     - 4,083.9 um2
   * - Placed cells at the spare stage, taps excluded
     - 45,975
     - 46,647
   * - Utilization at the start of placement, taps included
     - 46.0%
     - 46.1%

Release 1.2 made its metal-only change of release 1.1 (doc/spec.rst,
Releases and metal-only changes) from six groups in the north-west quarter,
between the read mux of the clk_dsp register page and its read-data
registers. The change
stage (flow/eco_metal.tcl) picks each cell by its distance from the cells it
joins, and keeps every new wire within the reach of its driver. A buffer's or
mux's reach is 140 um per unit of drive size, Manhattan, and any other gate's
is 140 um. The read-data registers of bits 3:0 were driven by buf_1 cells that
no spare mux lay within reach of, which is why the metal revision field sits
in bits 19:16.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - 35
     - mux2_2, buf_4
     - REVISION bit 12 (high tie), select buffer of the western muxes
   * - 40
     - mux2_2, nor2_2, buf_4
     - bit 9 (high tie), address bits 3:2 and their buffer
   * - 41
     - mux2_2, nor2_2, nand2_2, buf_4
     - bit 19 (low tie), address bits 5 and 4 and the select root buffer
   * - 49
     - mux2_2, nor2_2, nand2_2, buf_4
     - bit 17 (low tie), address bits 1:0 and 3:0, repeater of bit 19
   * - 50
     - mux2_2, buf_4
     - bit 16 (low tie), repeater of bit 18
   * - 51
     - mux2_2, buf_4
     - bit 18 (low tie), select buffer of the eastern muxes

Each used group's tie cell held the spares it did not give up, and gave the
muxes of bits 9 and 12 its high output. Release 1.5 is laid out again from
the RTL, with REVISION in the synthesized logic, so all 96 groups are free.

Placed before the trees, the same groups made the tree builder give up its
slew and load aims for the whole clk_dsp tree (683 clock pins over the slew
limit, against 44 without them), so the stage runs after the trees. The
figures above come from the flow of commit 6247461. The utilization with
spare cells counts their 4,083.9 um2 into the start of placement, although
they are placed after the trees.

Macros
------

The eight macros sit in two rows of four, one row along the north edge and one
along the south edge, each 40 um from the core edge, because their pins lie on
all four sides and rows under 14 um beside a macro get no tap cells.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - North row (mirrored, MX)
     - South row (R0)
   * - 0
     - lane 0 history
     - lane 1 history
   * - 1
     - lane 0 weights
     - lane 1 weights
   * - 2
     - decimator history
     - converter history
   * - 3
     - decimator coefficients
     - converter coefficients

Every unit reads its macros through port 1, whose read-data pins line the top
edge of an unmirrored macro. The north row is mirrored so that both rows face
the 947 um band between them, where the lane logic, the combiner and the error
unit sit for lanes 0 and 1, and the discriminator, blanker and stereo decoder
further east. The error loop therefore runs across the band and not around the
macros.

The macros of a pair stand 60 um apart, and each has a 15 um halo that keeps
cells off its pins and leaves a routing ring. Soft placement blockages cover
the channels between the macros of a pair, because global routing overflows
at the channel mouths when the placer fills them. The gap between columns 1
and 2 is about 250 um wide in each row and stays open to cells, so that the
north and south halves of the band are joined there. Top edges sit 0.8 um above a multiple of 6.9 um, which routes
cleanly beside these macros on this kit.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, middle 800 um
     - bb_data, bb_valid
   * - East, north half
     - mpx_data, mpx_valid
   * - East, south half
     - aud_data, aud_valid
   * - North, centre 120 um
     - clk_dsp, clk_aud, hclk, scan_clk, rst_dsp_n, rst_aud_n
   * - North
     - AHB-Lite
   * - South
     - scan_en, test_mode, test_occ_sel, scan_in, scan_out

Signal pins are on met2 (north and south) and met3 (east and west).

Power grid
----------

Signals use met1 to met4, and met5 carries the supply only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - met1
     - cell rails, 0.48 um
   * - met4
     - vertical straps, 1.6 um wide, 108.8 um pitch
   * - met5
     - horizontal straps, 3.2 um wide, 27.2 um pitch, VDD and VSS alternating
   * - SRAM
     - the macros' own met4 supply pins, joined to the met5 straps above them

The chip grid feeds each met5 strap at its west and east ends only, so the
static IR-drop figure is computed with those feed points and none along the
straps. The list of feed points is written by the grid step, and the sign-off
configuration names the same points.

Three-lane derivative
---------------------

``fmeq_l3`` keeps fmeq's floorplan rules: the same margins, channels, halos,
pin sides, power grid and spare grid, set by flow/settings.tcl. What differs
is in flow/fmeq_l3.tcl, which the scripts read after it.

The floorplan step sizes the core from the derivative's netlist in the same
way. The figures below are those of the derivative's second full pass (run
V5), whose outline is the one frozen with its RTL. The first pass (run V4)
had the same core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, scan-inserted estimate
     - 497,075 um2
   * - Macros, 10 x 479.78 x 397.5 um
     - 1,907,126 um2
   * - Core (W x H), as built
     - 2637.18 x 2026.40 um, W/H = 1.301
   * - Die (W x H)
     - 2657.64 x 2049.12 um, die_area_um2 = 5,445,823
   * - Utilization at the start of placement
     - 46.0%, taps included

fmeq's two rows of four macros stay where their columns and rows put them.
Lane 2's pair is stacked against the west edge in the middle band, the
history macro above the channel unrotated (R0) and the weight macro below it
mirrored (MX), so that each read port faces the strip beside it and their
port 0 edges face the 60 um channel between them, which a soft blockage
keeps free of cells. The baseband pins are split around the pair: antenna A
(bb_data[63:32]) in the 200 um above it, antenna B and bb_valid in the 200
um below it. The other candidate, the pair side by side in the middle of the
band, was placed and compared too, and the choice between them is recorded
in runs/l3_1_floorplan.rst and runs/l3_2_clock.rst.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation
   * - lane 2 history
     - (50.63, 1059.59)
     - R0
   * - lane 2 weights
     - (50.63, 590.39)
     - MX

Both register pages get spare groups of their own. A metal-only change to a
register map rewires a page's read-data registers and the read mux ahead of
them, and fmeq's first such change drew nets of 450 um and more from groups
100 to 190 um away. The spare stage therefore puts groups on a 50 um grid over
the box of each page's read-data registers and 75 um round it, in place of
the 150 um grid there. On the second pass that gave 159 groups (1,113
cells, 6,764 um2), 46 of them at the two pages.

The scan stage stitches 47 chains: 41 for clk_dsp, 5 for clk_aud and 1 for
hclk, with 6,163, 721 and 151 flops, so every chain holds 144 to 151 flops
(the shortest 95.4% of the longest).

Compact-outline derivative
--------------------------

``fmeq_c`` lays out ``fmeq``'s netlist in at most 85% of ``fmeq``'s signed
die. It keeps ``fmeq``'s order and orientation of everything: lane 0 and the
decimator pairs on the north edge mirrored (MX), lane 1 and the converter
pairs on the south edge unrotated, the equalizer in the western half of the
band, MPX and audio to the east, the host under the north pins, the pin sides,
the halos, the power grid and the spare rule. Only the gaps between the
macros and the core edges are narrower. What differs is in flow/fmeq_c.tcl.

Outline
~~~~~~~

The specification's limit on die_area_um2 is 3,741,000 um2, 85% of
``fmeq``'s 4,401,494 um2, at W = 1.3 H with the same 10 um from core to die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core asked (``frozen_core``)
     - 2181.78 x 1678.24 um (4,743 sites of 0.46 um, 617 rows of 2.72 um)
   * - Die (W x H)
     - 2201.78 x 1698.24 um, die_area_um2 = 3,739,150, 1,850 um2 under the
       limit and 84.95% of ``fmeq``'s
   * - Core as built (rows snapped, as in ``fmeq``)
     - 2181.32 x 1675.52 um (4,742 sites, 616 rows), W/H = 1.302
   * - Standard cells, scan-inserted estimate, and macros
     - 393,808 um2 and 1,525,700 um2, the same netlist as ``fmeq``
   * - Utilization at the start of placement, taps included
     - 53.4% (``core_utilization`` 0.534, the figure the check holds)
   * - Saved against ``fmeq``
     - die 662,344 um2 (15.0%), core 654,988 um2 (15.2%)

The row gaps of the macro rows and the band between them come from the
macros' size (479.78 x 397.5 um, halo 15 um). Four macros fill 1,919.12 um of
the core's 2,181.32 um, which leaves 262.2 um for two side gaps, two pair
channels and the centre gap. A side gap must hold the halo and at least one
tap distance (14 um) of rows, since a shorter row stub beside a macro gets no
tap cell (design review C4), so the script sets the side margin
(``macro_side_margin``, 29.5 um, which the site grid makes 29.9 and 30.4 um)
apart from the north and south margin (``macro_edge_margin``, 40 um, whose
strips hold rows). With ``fmeq``'s 60 um pair channels the centre gap is
then 83.3 um; with 45 um pair channels it is 112.7 um. North and south the
macros' top edges keep the 6.9 um grid of ``fmeq``, and the band between the
rows is 796.6 um high, against 941.4 um in ``fmeq``.

Tracks of the gaps
~~~~~~~~~~~~~~~~~~

scripts/gap_tracks.py counts the tracks of every gap from the technology
LEF's pitches (met2 0.46 um and met4 0.92 um vertical, met1 0.34 um and met3
0.68 um horizontal), the macro LEF's size, the macros' places and met4 straps
in the grid stage's DEF, and the router's layer adjustments of the settings
(met1 0.45, met2 0.35, met3 0.1, met4 0.1). A met4 strap inside a gap takes
its 1.6 um and a spacing each side off met4. The figures of the layout as
built (45 um pair channels; both rows alike but for a strap):

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Tracks usable by global routing (met2 + met4)
     - Signals that cross it (estimate from the LEFs and the ports)
   * - Centre gap, north
     - 112.70
     - 159 + 102 = 261 (at 60 um channels: 83.26 um, 118 + 76 = 193)
     - 89 AHB pins, 6 clock and reset pins, the 4 side-edge pins of lane 0's
       weight macro and the 9 of the decimator history, and most of the
       decimator history's 74 far-edge (port 0) pins: 170 to 180, and the
       clk_dsp and clk_aud trunks on their double-spaced rule
   * - Centre gap, south
     - 112.70
     - 159 + 102 = 261 (193)
     - most of the converter history's 74 far-edge pins, the 4 and 9
       side-edge pins of lane 1's weight macro and of the converter history,
       and the 84 scan and test pins of the south edge: about 170
   * - Pair channels
     - 44.62
     - 62 to 63 + 35 = 97 to 98 (at 60 um: 138)
     - 4 side-edge pins of the western macro, 9 of the eastern one, and the
       share of both macros' far-edge pins that does not take the side or
       centre gap: 40 to 80
   * - Side gaps
     - 29.87 to 30.39
     - 42 to 43 + 23 to 24 = 65 to 67
     - 9 side-edge pins of each western macro, the far-edge share of the
       corner macros, and the MPX and audio pins beside the eastern macros:
       30 to 60
   * - Strip north of the row (horizontal, met1 + met3)
     - 42.99
     - 69 + 57 = 126
     - the far-edge pins of one macro and the AHB pins that run along it:
       up to about 110
   * - Strip south of the row
     - 40.95
     - 66 + 54 = 120
     - the far-edge pins of one macro and the scan pins along it: up to
       about 110

``make fmeq_c-gap-report`` prints these counts and, from the route guides
of a global route of the placed design (scripts/route_guides.tcl and
scripts/gap_demand.py), the nets that the route carries through each gap:
those with a guide on met2 or met4 across the gap's middle line. On the
placed layout of run W3:

.. list-table::
   :header-rows: 1

   * - Gap
     - North row: nets, share of the usable tracks
     - South row: nets, share of the usable tracks
   * - West side gap
     - 37, 51%
     - 47, 65%
   * - West pair channel
     - 90, 85%
     - 95, 89%
   * - Centre gap
     - 173, 64%
     - 138, 51%
   * - East pair channel
     - 55, 52%
     - 81, 77%
   * - East side gap
     - 23, 33%
     - 10, 14%

The shares are of the tracks before the straps are taken off (106 in a pair
channel, 269 in a centre gap), so the western pair channels, which carry
both lanes' history and weight macros' wires, run closest to their capacity;
the global route still left no gcell edge without a free track, and the
detailed route ended clean. The estimate above named the north centre gap
right (173 nets against 170 to 180) and put the pair channels too low
(90 to 95 nets in the western ones against 40 to 80).

The count is an estimate of demand against a count of supply: which gap a
far-edge wire takes is the router's choice. At 60 um pair channels the north
centre gap would run at 88 to 93% of its usable tracks before the trunks,
and at 45 um channels at 65 to 70%, with the pair channels at 40 to 80% of
theirs. The trials' global routes (runs/fmeq_c_1_floorplan.rst) put no gcell
edge of any gap over its adjusted capacity in either split. Pair channels
and centre gaps narrower than ``channel_block_limit`` (130 um) carry soft
blockages, so the placer leaves them to the wires.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation
   * - lane 0 history, lane 0 weights
     - (40.51, 1245.91), (564.91, 1245.91)
     - MX
   * - decimator history, decimator coefficients
     - (1157.39, 1245.91), (1681.79, 1245.91)
     - MX
   * - lane 1 history, lane 1 weights
     - (40.51, 51.83), (564.91, 51.83)
     - R0
   * - converter history, converter coefficients
     - (1157.39, 51.83), (1681.79, 51.83)
     - R0

Spares and scan
~~~~~~~~~~~~~~~

The spare rule is ``fmeq``'s (a group of seven gates every 150 um over the
standard-cell rows, kept off each macro and its surroundings) with the
denser groups of the three-lane derivative around both register pages' read
data (a 50 um grid over their box and 75 um round it). On this outline that
gives 112 groups (784 cells, 4,765 um2), 45 of them at the two pages,
against ``fmeq``'s 96 groups on the 150 um grid alone (design review C5).
The 40 scan chains are stitched again by location on the new placement: 34
on clk_dsp, 5 on clk_aud and 1 on hclk, of 144 to 151 flops (the shortest
95.4% of the longest).

Power grid
~~~~~~~~~~

The grid keeps ``fmeq``'s straps (met4 1.6 um at 108.8 um, met5 3.2 um at
27.2 um) and is fed at the west and east ends of each met5 strap, 246 feed
points, which signoff/fmeq_c.toml lists as written by
scripts/power_sources.py from the grid stage's feed list.
