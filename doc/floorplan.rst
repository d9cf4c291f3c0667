Floorplan and power grid
========================

``fmeq`` is a flat rectangle whose width is 1.3 times its height. Data enter
at the west edge and leave at the east edge, so the equalizer fills the western
half and the MPX and audio units the eastern half. The layout is built by the
scripts in flow/, which find every macro, port and region by query. The
settings named below are in flow/settings.tcl.

Outline
-------

The core is sized so that standard cells, tap cells and macros fill 46% of it
in the scan-inserted netlist. The floorplan step runs before scan insertion,
so it adds the area that the scan flops and the scan_out gates will add, and
the tap cells' share of the rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, scan-inserted estimate
     - 415,477 um2
   * - Macros, 8 x 479.78 x 397.5 um
     - 1,525,700 um2
   * - Core (W x H), after snapping to rows and sites
     - 2368.5 x 1819.7 um, 4,309,985 um2, W/H = 1.302
   * - Die (W x H), 10 um margin
     - 2389.0 x 1842.4 um, die_area_um2 = 4,401,494
   * - Utilization at the start of placement
     - 46.0%, taps included

Cells and macros alone fill 45.0% of this core. The tap cells, one every 14 um
of each row, bring it to 46%. The figures above are those of the flow through
placement (``make ci-flow``) at the commit that added this document. They move
by a few um when the synthesized area changes, because the script derives the
core from the netlist each time. The script asks for a core of 2369.0 x 1822.4
um, and the row and site grid trims it to the size above. With the RTL frozen,
the routed run R2 and its repeat from a clean checkout built exactly this
outline, and it is frozen with the RTL.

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
