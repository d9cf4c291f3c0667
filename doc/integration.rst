Integration notes
=================

These notes are for the chip team that places ``fmeq`` beside the
down-converter, the RDS decoder and the audio DSP. Ports and registers are in
the interface specification (doc/interface.rst).

Views
-----

``make views`` writes the views below into build/flow/final, and ``make
views-readback`` reads each of them back in ``sta``, ``openroad`` and
KLayout, as a chip team would. Timing views and constraints come in three
modes: func for operation, shift for loading and unloading the scan chains,
and capture for the capture pulses.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Mode or corner
     - How to read it
   * - fmeq.gds
     - layout, top cell fmeq, origin at the die's lower-left corner
     -
     - any GDS reader, placed at the LEF's origin
   * - fmeq_abstract.lef
     - abstract of 2389.0 x 1842.4 um, signal pins on met2 (north and south)
       and met3 (east and west), VDD and VSS on met5, li1 to met4 blocked
     -
     - read_lef after the kit's technology LEF
   * - fmeq.v
     - netlist without taps and fillers
     -
     - read_verilog, linked with the kit's cell Liberty and the SRAM Liberty
   * - fmeq_pg.v
     - netlist with every cell and the VDD and VSS connections
     -
     - the chip's LVS
   * - spef/CORNER.spef
     - parasitics
     - ss_100C_1v60 (max), tt_025C_1v80 (nominal), ff_n40C_1v95 (min)
     - read_spef with fmeq.v, or read_spef -path for the instance
   * - fmeq_MODE.sdc
     - block constraints
     - func, shift, capture; -max delays at ss, -min at ff
     - read_sdc after the netlist and SPEF
   * - sdc/fmeq_MODE_CORNER.sdc
     - the same at one corner
     - each mode at each corner
     - as above, for timing at one corner
   * - lib/fmeq_CORNER.lib
     - timing view, cell fmeq
     - func, each corner
     - read_liberty, one corner a session
   * - lib/fmeq_shift_CORNER.lib
     - timing view of the scan ports against scan_clk
     - shift, each corner
     - read_liberty, one corner a session

The folder also holds the router's own SDC and abstract (fmeq.sdc and
fmeq.lef), which are working files of the flow and no views.

fmeq_func.sdc defines clk_dsp, clk_aud and hclk and holds test_mode, scan_en
and scan_clk at 0. fmeq_shift.sdc defines scan_clk alone, and times scan_in,
scan_en and scan_out against it at the pins. fmeq_capture.sdc holds test_mode
at 1 and scan_en at 0 for the capture pulses. These files time the block alone
with its netlist and SPEF, for example to check it again at the chip's
corners, and source nothing. Their port budgets count from the block's clock
arrival, written as numbers: the -max delays carry the slow corner's arrival
and the -min delays the fast corner's, which is exact where setup and hold
bind. At any other corner, use that corner's file under sdc/.

A chip-level run does not read the block's SDC. The chip's constraints must
define the clocks at their sources and hold the mode pins as above. The
chip's own port drivers and loads replace the block's set_driving_cell
(sky130_fd_sc_hd__buf_4) and set_load (10 fF), which stand for a neighbour.

The Liberty arcs count from the block's clock pins and include its clock
tree, so a chip timer with propagated clocks adds only the chip's tree up to
those pins. For example, bb_valid needs 2.61 ns of setup at ss_100C_1v60, and
its 6.0 ns budget after a clock arrival of about 2.96 ns leaves 1.37 ns of the
13.333 ns period, less 0.4 ns of uncertainty. Read each corner in a session of
its own, because a timer that holds several libraries with the cell fmeq pairs
them as early and late views. The views leave out exceptions given with
-through or -to, so they can be tighter than the block. The shift views give
scan_in and scan_en setup and hold and scan_out clock-to-output against
scan_clk, which the chip's scan timing to the tester needs. The func views do
not time the scan ports, because scan_en is held at 0 there.

Clocks and neighbours
---------------------

clk_dsp is shared with the down-converter and the RDS decoder, which exchange
data with ``fmeq`` without retiming. Their budgets therefore count from the
mean clock arrival at the registers, and ``fmeq`` holds its clk_dsp insertion
delay between 2.6 and 3.2 ns from the block pin to every sink, with a skew of
0.6 ns or less, in functional and capture mode. clk_aud is held at or below
3.5 ns to match the audio DSP. The chip's trees must bring the neighbours into
the same windows.

The insertion delays of the released layout (release 1.5, run R17, from
``make insertion-report`` on the extracted parasitics) are below, from the
clock pin to every sink, in func mode. Capture mode gives the same figures for
clk_dsp and clk_aud. Derated figures carry the 5% OCV of the constraints
(early 0.95, late 1.05).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Plain (ns)
     - Derated, early to late (ns)
     - Skew, plain (ns)
   * - clk_dsp
     - ss_100C_1v60
     - 2.784 to 3.064
     - 2.645 to 3.217
     - 0.280
   * - clk_dsp
     - tt_025C_1v80
     - 1.518 to 1.680
     - 1.442 to 1.764
     - 0.162
   * - clk_dsp
     - ff_n40C_1v95
     - 1.019 to 1.133
     - 0.968 to 1.189
     - 0.113
   * - clk_aud
     - ss_100C_1v60
     - 2.873 to 3.156
     - 2.730 to 3.313
     - 0.282
   * - clk_aud
     - tt_025C_1v80
     - 1.552 to 1.734
     - 1.474 to 1.821
     - 0.182
   * - clk_aud
     - ff_n40C_1v95
     - 1.038 to 1.178
     - 0.986 to 1.237
     - 0.141
   * - hclk
     - ss_100C_1v60
     - 3.091 to 3.255
     - 2.936 to 3.418
     - 0.165
   * - hclk
     - tt_025C_1v80
     - 1.723 to 1.842
     - 1.637 to 1.934
     - 0.120
   * - hclk
     - ff_n40C_1v95
     - 1.142 to 1.232
     - 1.085 to 1.293
     - 0.090

At ss_100C_1v60 the earliest clk_dsp sink keeps 0.184 ns to the 2.6 ns floor
and the latest keeps 0.136 ns to the 3.2 ns ceiling. Two thirds of the
registers sit behind a copy of their bank's clock gate (sky130_fd_sc_hd__sdlclkp_4),
which the tree counts as its last stage.

All clock pins and both reset pins sit at the north centre of the block.

Port loads
----------

Every port was timed as driven by a sky130_fd_sc_hd__buf_4 and loaded with
10 fF, which stands for a neighbour's mid-size buffer over a short wire. The
requirements give no figure for these, so a longer wire at the chip level needs
a buffer of its own.

Power
-----

The block has one supply pair (VPWR and VGND on the cells, vccd1 and vssd1 on
the SRAMs), joined on the met5 straps. The chip grid must feed each met5 strap
at both its west and its east end, because the static IR-drop figure was
computed with feed points there and nowhere else: 132 points on VDD and 134 on
VSS, at x = 10.12 um and x = 2378.66 um on every strap. The grid step writes
the list (build/flow/supply_feeds.txt), and ``make check-feeds`` holds the
sign-off configuration to it. The block's static drop is at most 0.127% of
the supply (2.3 mV, R17), about a twentieth of the specification's 3% per
rail.
The chip grid's own drop adds to the block's, so the chip must budget the two
together.

Power is 77.4 mW at tt_025C_1v80 on the workload run in func mode (``make
power-report`` on run R17, the released layout of release 1.5; release 1.2's
layout took 76.4 mW and release 1.0's 87.0 mW). Every power figure is an estimate, because the SRAMs have a
typical-only view and each carries a fixed 3 mW on top of it. Glitch power is
left out.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock network (mW)
     - Registers (mW)
     - Logic (mW)
     - SRAMs (mW)
     - Total (mW)
   * - clk_dsp
     - 8.75
     - 9.19
     - 12.17
     - 35.52
     - 65.62
   * - clk_aud
     - 1.22
     - 0.24
     - 0.03
     - 9.79
     - 11.27
   * - hclk
     - 0.34
     - 0.04
     - 0.00
     - 0
     - 0.38
   * - test logic and unassigned
     - 0
     - 0
     - 0.09
     - 0
     - 0.09

By class, the SRAMs take 45.3 mW (24.0 mW of it the fixed estimate), the
registers 9.5 mW, the clock network 10.3 mW (541 buffers and inverters 7.8 mW,
974 clock gates 2.3 mW, 12 root muxes and their copies 0.1 mW) and
combinational logic 12.3 mW. The equalizer takes 48.9 mW, the decimator
12.7 mW and the converter 10.8 mW.

Scan and tester timing
----------------------

The block has 40 scan chains on scan_in and scan_out, split by clock domain
and balanced, shifted by scan_clk at 20 MHz. scan_out is 0 while test_mode is
0. test_mode and test_occ_sel are static during a pattern.

A pattern runs as follows:

1. Set test_mode to 1, test_occ_sel to the domain under test (01 for clk_dsp,
   10 for clk_aud, 00 for hclk logic alone), and scan_en to 1.
2. Shift the chains with scan_clk. scan_en and scan_in may change only in the
   20 ns after a rising edge of scan_clk.
3. Set scan_en to 0 and keep scan_clk running. scan_en may change only in the
   20 ns after a rising edge of scan_clk, and each root controller resamples it
   on the following falling edge. The selected controller then sends
   exactly two pulses of its functional clock, one functional period apart,
   while its clock pin keeps running at speed. For hclk logic, the tester
   gives one scan_clk pulse with scan_en low instead.
4. Keep scan_en low for at least four scan_clk periods, then set it to 1 and
   shift the result out. A controller sends pulses only after it has seen a
   shift, so every pattern starts with one.
5. After the last pattern, set test_occ_sel to 00, then scan_en to 0, and only
   then test_mode to 0. scan_en drives every scan multiplexer directly, so it
   must stay at 0 in functional operation.

clk_dsp and clk_aud must run at their functional frequency throughout a
capture, because the controllers count their pulses on the root clock. The
controllers ignore a second falling edge of scan_en until scan_en has been 1
again.

Resets
------

rst_dsp_n and rst_aud_n may be asserted at any time, and each clears only its
own domain. hresetn is released by the fabric on an hclk edge. The host can
poll STATUS.ready, which ends with ERROR until the clk_dsp logic has finished
its 256-cycle initialization.

Input level and convergence
---------------------------

The equalizer is designed for a baseband level of about -6 dBFS at the reset
step size (MU 8, register MU reset value). The model's convergence study
(model/convergence.rst: a 40 us echo at half amplitude on both antennas, R2
set to the input power) gives:

.. list-table::
   :header-rows: 1

   * - Input level
     - R2
     - MU that converge
     - At MU 8, 25 dB reached after
     - At MU 8, SNR at the end of 280 ms
   * - -6 dBFS
     - 8231
     - 5 to 10
     - 8.7 ms
     - 40.7 dB (leakage on)
   * - -18 dBFS
     - 519
     - 0 to 2
     - never (17.6 dB at the end)
     - 17.6 dB

At levels well below -6 dBFS the host must lower R2 to the input power and
MU to 0 to 2, or the chip's gain control must hold the level near -6 dBFS.
The CORDIC does not normalize its input, so its phase error grows as the level
falls (at most 8 LSB of 2^16 a turn at -18 dBFS and 34 LSB at -30 dBFS, from a
one-off model run).

Metal-only changes
------------------

Release 1.2 added the REVISION register to release 1.1 in metal alone.
Release 1.5 is laid out again from its RTL, with new cells, clock trees and
scan chains in the same outline, with the same pins and power grid, so a chip
that placed an earlier release takes it with the same floorplan and grid but
needs its new views. REVISION reads 0x0000_1200 in releases 1.2 to 1.5
(interface specification, clk_dsp registers), so software cannot tell
release 1.5 from the three before it by that register.

A metal-only change of release 1.5 follows the steps that release 1.2 took.
The make targets named below are those of commit bc88c08, which ran them on
release 1.1; their scripts are in the tree.

1. Rebuild release 1.5's final database from its commit and check its DEF
   against the checksum recorded in the release run (``make check-base``).
2. Make the change in the RTL as well, so that the RTL stays the source and
   the final netlist can be proved equal to it.
3. Write the change as connections in a change stage modelled on release
   1.2's (``make eco-metal``, flow/eco_metal.tcl), and raise
   ``metal_revision`` in flow/settings.tcl by one, so that REVISION reads
   0x000n_1200 after the n-th change. Synthesis made the metal revision bits
   of release 1.5 constants, so the stage must build each bit that turns to
   1 from spare gates on the REVISION decode, as release 1.2's stage built
   the register. That stage names every spare that it uses and every
   connection that it makes and breaks, and stops if any cell differs from
   the start or a rewired net exceeds the slew limit less the repair
   margin.
4. Sign off with a ``[frozen]`` section pointing at release 1.5's final DEF,
   and run ``make check-base-layers``, which compares every GDS layer with
   the start and allows differences only on mcon, met1 to met4 and the vias
   between them.
5. Add the new value to the REVISION table and the spares used to the table
   in doc/floorplan.rst.

Known weaknesses
----------------

These matter to the chip and are listed in the README with the rest:

- Every SRAM timing, power and IR figure is an estimate, because the macros
  have a typical-only timing view and each is taken as 3 mW.
- Neither the DRC deck nor LVS looks inside the SRAMs, and the deck's density
  rules were not run. Fill is the chip's.
- Only nominal clock frequencies were simulated. The converter's ratio loop
  is specified for both clocks at nominal rate.
- 3,880 of the 5,909 registers (65.7%) sit behind a bank clock gate. The
  lane pass pipelines, which load on 78% of the cycles, and the banks that
  load on every cycle stay on the root clock (specification, Test), and their
  registers take 8.1 mW by estimate (R17). Release 1.0 gated 514.
- The block keeps 96 groups of spare gates for metal fixes (doc/floorplan.rst)
  and no spare flop, all of them free in release 1.5.

Three-lane derivative
---------------------

``fmeq_l3`` has fmeq's ports but for the scan chains, which number 47
(scan_in[46:0] and scan_out[46:0]; 41 chains on clk_dsp, 5 on clk_aud and 1
on hclk, 144 to 151 flops each), so its abstract has 328 pins, VDD and VSS
among them. Its die is 2657.64 x 2049.12 um, with the same pin sides, clock
pins at the north centre and supply feeds at both ends of every met5 strap.
Software tells it from fmeq by REVISION bits 27:24, which read 1: REVISION
reads 0x0100_1200 (interface specification, clk_dsp registers).

``make VARIANT=fmeq_l3 views`` writes its views into build/fmeq_l3/final,
with the same files, modes and corners as fmeq's (Views above), and ``make
VARIANT=fmeq_l3 views-readback`` reads them back; its ``views-readback-bad``
fails all four bad inputs. In release 1.5's run R17 (runs/release_1_5.rst)
the read-back found every view complete and the port budgets kept by at
least 0.387 ns in func and capture (221 ports) and 4.500 ns in shift (95
ports).

Insertion delays of the routed derivative on its extracted parasitics, plain
arrivals from the clock pin to each sink, the same in func and capture
(build/fmeq_l3/reports/insertion.txt, run R17; ns):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp, func and capture (6,187 sinks)
     - 2.725 to 3.001, skew 0.276
     - 1.470 to 1.662, skew 0.192
     - 0.976 to 1.128, skew 0.151
   * - clk_aud, func and capture (733 sinks)
     - 2.975 to 3.308, skew 0.333
     - 1.623 to 1.777, skew 0.154
     - 1.077 to 1.188, skew 0.111
   * - hclk, func (151 registers)
     - 2.923 to 3.065
     - 1.597 to 1.676
     - 1.063 to 1.121
   * - scan_clk, shift (7,058 sinks)
     - 2.932 to 3.778
     - 1.609 to 2.042
     - 1.056 to 1.340

The clk_dsp sinks lie inside the neighbours' window of 2.6 to 3.2 ns at
ss_100C_1v60 with the 0.1 ns kept to each bound, the earliest (an SRAM clock
pin) 25 ps above that margin, after the ECO stage's 25 leaf buffers.

What differs from fmeq at the root: fmeq's clk_dsp root is a clock gate
(sdlclkp_4) and a clock mux (mux2_8). The derivative's is
``u_dsp_clock.g_fast_root.u_root``: a negative-level latch (dlxtn_2) that
holds the gate enable while clk_dsp is high, a NAND of clk_dsp and the
latched enable, a NAND of scan_clk and the select, and an output NAND
(nand2_8), placed below the clk_dsp pin (specification, Root clock
controllers). It takes 0.27 to 0.44 ns where the gate and mux took 0.66 ns.
The function is the same: the select changes only while scan_clk is low, and
the capture pulses are those of fmeq. The latch is a level-sensitive
element in the netlist, which a chip's rule against latches must allow; its
D pin is timed in func and capture against clk_dsp, and the clock-gating
check at the clock NAND's enable has +1.156 ns of hold at ff_n40C_1v95 and
+2.313 ns of setup at ss_100C_1v60 (R17). clk_aud and hclk keep fmeq's root.

Power on the workload run is 94.61 mW at tt_025C_1v80 by estimate, 87.5% of
it in clk_dsp; the ten SRAMs take 57.08 mW of it, the 3 mW each that the
specification sets and 27.08 mW from their typical Liberty (``make
VARIANT=fmeq_l3 power-report``, run R17).

Compact-outline derivative
--------------------------

``fmeq_c`` is ``fmeq``'s netlist in a smaller outline: the same ports (312
signal pins and VDD and VSS on met5 in its abstract), the same pin sides
(baseband west, MPX and audio east, AHB, clocks and resets at the north
centre, scan and test south), the same function and register map, and
REVISION reads 0x0000_1200 as in ``fmeq``, because software sees no
difference between the two; a chip that must tell them apart does so by its
own means. The die is 2201.78 x 1698.24 um (3,739,150 um2, 85.0% of
``fmeq``'s), the core 2181.32 x 1675.52 um, with the eight SRAMs in the same
order and orientation along the north and south edges (doc/floorplan.rst,
Compact-outline derivative). Its sign-off configuration is
signoff/fmeq_c.toml, and ``make VARIANT=fmeq_c views`` writes its views into
build/fmeq_c/final with the same files, modes and corners as ``fmeq``'s
(Views above); ``make VARIANT=fmeq_c views-readback`` reads them back, and
its ``views-readback-bad`` fails all four bad inputs. On release 1.5's
layout (runs X3 and R17) the read-back found every view complete and the
port budgets kept by at least 0.213 ns in func and capture (221 ports) and
3.894 ns in shift (81 ports).

Insertion delays of the routed derivative on its extracted parasitics, plain
arrivals from the clock pin to each sink, the same in func and capture
(build/fmeq_c/reports/insertion.txt, release 1.5's layout; ns):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp, func and capture (5,039 sinks)
     - 2.800 to 3.007, skew 0.207
     - 1.530 to 1.649, skew 0.119
     - 1.031 to 1.119, skew 0.088
   * - clk_aud, func and capture (733 sinks)
     - 2.557 to 2.719, skew 0.161
     - 1.384 to 1.499, skew 0.115
     - 0.927 to 1.012, skew 0.085
   * - hclk, func (151 registers)
     - 2.947 to 3.105
     - 1.619 to 1.719
     - 1.068 to 1.154
   * - scan_clk, shift (5,911 sinks)
     - 2.905 to 3.972
     - 1.571 to 2.263
     - 1.035 to 1.479

The clk_dsp sinks lie inside the neighbours' window of 2.6 to 3.2 ns at
ss_100C_1v60 with the 0.1 ns kept to each bound, the earliest 0.100 ns
above that margin and the latest 0.093 ns under it. The bank gates are
copied to at most six registers here, against eight in ``fmeq``. clk_aud
arrives 0.3 to 0.4 ns earlier than in ``fmeq`` (2.873 to 3.156 ns), so an
audio DSP balanced to ``fmeq`` sees this block's clk_aud registers earlier by
that much; both are inside the 3.5 ns ceiling. scan_clk in shift spreads
over 1.07 ns at the slow corner; sign-off's port skew of the scan ports'
registers is 0.802 ns against its bound of 1.5 ns.

Power and supply: the grid is ``fmeq``'s, fed at the west and east ends of
every met5 strap, 122 points on VDD and 124 on VSS at x = 10.12 um and
x = 2191.44 um (build/fmeq_c/supply_feeds.txt, checked against the sign-off
configuration by ``make VARIANT=fmeq_c check-feeds``). The static drop is
at most 0.120% (2.15 mV), and power on the workload run is 77.53 mW at
tt_025C_1v80, 45.30 mW of it in the SRAMs (release 1.5's layout, run X3). Both are
estimates, as for ``fmeq``: the SRAMs have a typical-only view and each
carries a fixed 3 mW.

What differs from ``fmeq`` for the chip: the outline, the pins' places
along their edges (each side keeps its pins, at other coordinates), the
feed points, the insertion delays above, and the layout's cells beyond the
netlist (the tree, repair and ECO buffers, 112 spare groups where ``fmeq``
has 96). The netlist that synthesis wrote, the function and the timing
budgets are the same.
