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

Release 1.2 made its metal-only change (doc/spec.rst, Releases and
metal-only changes) from six groups in the north-west quarter, between the
read mux of the clk_dsp register page and its read-data registers. The change
stage (flow/eco_metal.tcl) picks each cell by its distance from the cells it
joins, and keeps every new wire within the reach of its driver. A buffer's or
mux's reach is 140 um per unit of drive size, Manhattan, and any other gate's
is 140 um. The read-data registers of bits 3:0 are driven by buf_1 cells that
no spare mux lies within reach of, which is why the metal revision field sits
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

Each used group's tie cell holds the spares it did not give up, and gives the
muxes of bits 9 and 12 its high output. Spares left after release 1.2:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Groups
     - inv_2
     - nand2_2
     - nor2_2
     - mux2_2
     - buf_4
   * - North-west
     - 27
     - 54
     - 25
     - 24
     - 21
     - 21
   * - North-east
     - 21
     - 42
     - 21
     - 21
     - 21
     - 21
   * - South-west
     - 27
     - 54
     - 27
     - 27
     - 27
     - 27
   * - South-east
     - 21
     - 42
     - 21
     - 21
     - 21
     - 21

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
