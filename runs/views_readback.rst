V1: hand-off views and their read-back
======================================

The layout is that of commit 56288d0, built from an empty build folder with
``make -j3 THREADS=3 PIN_CPUS=12-14 final`` and ``make ... views`` on three
cores. The views were then read back with ``make ... views-readback``, and
``make ... views-readback-bad`` was run to see the read-back fail on bad
inputs. The read-back uses only the open tools (``sta``, ``openroad`` and
KLayout) with the kit's own cell and SRAM views, as a chip team would. A
second build from an empty folder with the make include and scripts in their
present form (later edits touched comments only) gave the same DEF and
netlist (sha256 f90a81aa and 2a3b6830) and the same read-back figures.

Views
-----

All paths are under build/flow/final.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Mode or corner
   * - fmeq.gds
     - layout with the kit's cell and SRAM layouts
     -
   * - fmeq_abstract.lef
     - abstract: signal pins on met2 and met3, VDD and VSS on met5,
       obstructions on li1 to met4 over the whole die
     -
   * - fmeq.v, fmeq_pg.v
     - netlist without taps and fillers, and with every cell and the supply
       connections for LVS
     -
   * - spef/CORNER.spef
     - parasitics
     - ss_100C_1v60 (max), tt_025C_1v80 (nom), ff_n40C_1v95 (min)
   * - fmeq_MODE.sdc
     - standalone constraints, -max port delays at the slow corner and -min at
       the fast corner
     - func, shift, capture
   * - sdc/fmeq_MODE_CORNER.sdc
     - the same at one corner
     - each mode at each corner
   * - lib/fmeq_CORNER.lib
     - timing view
     - func at each corner
   * - lib/fmeq_shift_CORNER.lib
     - timing view of the scan ports against scan_clk
     - shift at each corner

Standalone constraints
----------------------

Each mode is read at one corner in a session of its own, with the clocks
propagated, and written out again. The project's SDC counts the port budgets
from a reference pin near the mean clock arrival, which the written file
replaces with a number. The first version used the mean arrival itself for
every port delay. Against the project's own SDC, read in ``openroad`` on the
final DEF and SPEF with the reference pin, this was 47 ps optimistic on the
worst hold path at the fast corner (bb_data[35] into the equalizer's
sequencer). The cause is that the timer takes the reference pin's early
arrival (0.996 ns) for an input's -min delay and its late arrival (2.957 ns at
the slow corner) for -max, not the mean (1.049 and 2.812 ns). Input delays now
carry the reference pin's early or late arrival, and output delays keep the
mean, where the derates of the two sides cancel over the common part of the
tree. The header of each file names the pin and the three arrivals::

   # mean arrival of clk_dsp at ss_100C_1v60: 2.8118 ns, at u_equalizer.g_lane[0].u_lane.dither_state[0]$_DFFE_PP1P_/CLK early 2.6749 late 2.9565
   set_input_delay 8.9565 -clock [get_clocks {clk_dsp}] -max -add_delay [get_ports {bb_valid}]
   set_output_delay 2.4882 -clock [get_clocks {clk_dsp}] -max -add_delay [get_ports {mpx_valid}]

Worst port slack in func mode, the project's SDC in ``openroad`` against the
standalone file in ``sta``, on the same netlist and SPEF (ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at ss, project
     - Setup at ss, standalone
     - Hold at ff, project
     - Hold at ff, standalone
   * - Baseband input
     - 1.5494
     - 1.5455
     - 0.0969
     - 0.0959
   * - MPX output
     - 5.4356
     - 5.2948
     - 0.4195
     - 0.3670
   * - Audio output
     - 8.2687
     - 8.1308
     - 0.2581
     - 0.2076
   * - AHB input
     - 2.8026
     - 2.8026
     - 1.0236
     - 1.0236
   * - AHB output
     - 5.6150
     - 5.6150
     - 1.1466
     - 1.1466

The standalone file is never optimistic where setup and hold bind, and up to
0.14 ns pessimistic on outputs, which lack the clock reconvergence credit that
the reference pin earns. The comparison was a one-off session and is not part
of the make targets, since it needs the sign-off command's Tcl. At the other
corners the merged file is off by the spread of the tree (hold at ss on the
baseband input reads -1.14 ns against +0.53 ns), so timing at a single corner
should use that corner's file under sdc/.

Every clock, case analysis and exception of the project's SDC survives. In
func mode the written file differs from the one that the final stage writes
with the reference pins only in the 266 port delays that had one (and in a
repeated SRAM derate, which that two-corner session writes twice). The writer merges exceptions with
the same value into one command (12 set_max_delay in the capture SDC become
10), and the comments are lost. No file has a reference pin, a source
command or the sign-off path, which the make rule checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - set_max_delay
     - set_false_path
     - Input delays
     - Output delays
   * - func
     - 3
     - 5
     - 8
     - 5
     - 240
     - 204
   * - shift
     - 1
     - 5
     - 3
     - 2
     - 82
     - 80
   * - capture
     - 3
     - 4
     - 10
     - 6
     - 130
     - 136

Read-back
---------

Each timing session reads the kit's cell Liberty of its corner, the kit's
typical SRAM Liberty, fmeq.v, the corner's SPEF and the mode's SDC::

   MODE=func CORNER=ss_100C_1v60 CELL_LIB=.../sky130_fd_sc_hd__ss_100C_1v60.lib \
     SRAM_LIB=.../sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib NETLIST=build/flow/final/fmeq.v \
     SPEF=build/flow/final/spef/ss_100C_1v60.spef SDC=build/flow/final/fmeq_func.sdc \
     sta -no_splash -exit scripts/readback_timing.tcl

The gate fails on any warning or error, an unannotated driver with a load, an
endpoint or port that check_setup lists and no exception or constant holds,
negative setup at the slow corner or negative hold at the fast one, and a
missing summary line. Capture mode lists 5757 registers with two clocks, as
the project's own capture SDC does in the same session, and that list alone
is let through. The summary lines::

   readback timing mode func corner ss_100C_1v60 setup 1.1328 hold -1.1436 clocks 3
   readback timing mode func corner ff_n40C_1v95 setup 3.3201 hold 0.0959 clocks 3
   readback timing mode shift corner ss_100C_1v60 setup 6.2802 hold 0.5349 clocks 1
   readback timing mode shift corner ff_n40C_1v95 setup 5.2117 hold 0.1305 clocks 1
   readback timing mode capture corner ss_100C_1v60 setup 1.1328 hold -1.1436 clocks 3
   readback timing mode capture corner ff_n40C_1v95 setup 3.3201 hold 0.0959 clocks 3
   readback open items 0 drivers without parasitics 0

The 225 drivers without parasitics are unused SRAM and adder outputs and tie
cells. The LEF is read in ``openroad`` after the technology LEF, and each pin
is checked against the edge and layer that the floorplan document gives. Each
Liberty is read in an ``sta`` session of its own and instantiated in a
wrapper, through which one input and one output path are timed. The GDS is
read in KLayout and its box compared with the DEF's die::

   readback lef macro fmeq size 2389.000 x 1842.400 pins 312 obstructions li1,met1,met2,met3,met4 supplies VDD:met5,VSS:met5
   readback liberty fmeq_ss_100C_1v60 cell fmeq pins 312 arcs 500
   readback liberty fmeq_shift_ss_100C_1v60 cell fmeq pins 312 arcs 493
   wrapper path clk_dsp bb_valid slack 2.587
   wrapper path scan_clk scan_in[0] slack 20.047
   readback gds top fmeq layers 52 bbox 2389.000 x 1842.400 die 2389.000 x 1842.400

The router's own abstract blocked every layer over the die, met5 and the
wells included, so the supply pins could not be reached. scripts/lef_abstract.py
keeps the obstructions on li1 to met4 and drops the rest, and the read-back
fails the unchanged abstract.

Port budgets against the Liberty
--------------------------------

The table is from scripts/readback_ports.py on lib/fmeq_ss_100C_1v60.lib and
fmeq_func.sdc. The delays are those of the SDC, so the budget already holds
the arrival it counts from. For an input, the delay plus the Liberty's setup
arc must fit the period less the setup uncertainty, and the delay at the slow
corner's early arrival must cover the hold arc and the hold uncertainty. For
an output, the delay plus the clock-to-output arc at the 10 fF load must fit
the period less the uncertainty, and the early arc less the slow corner's mean
arrival must stay above the hold uncertainty. The Liberty's arcs include the
block's own clock tree, which is why the baseband setup arcs are negative. Each
arc is the worst entry of its table, so the margins are lower than the flat
slack (1.366 ns for bb_valid against 1.546 ns for the worst baseband path).

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Period
     - Max delay
     - Min delay (ss)
     - Setup or late arc
     - Hold or early arc
     - Setup margin
     - Hold margin
   * - Baseband input
     - bb_data[0]
     - 13.333
     - 8.957
     - 2.675
     - -0.810
     - 2.230
     - 4.786
     - 0.395
   * -
     - bb_data[63]
     - 13.333
     - 8.957
     - 2.675
     - -0.828
     - 2.244
     - 4.804
     - 0.381
   * -
     - bb_valid
     - 13.333
     - 8.957
     - 2.675
     - 2.610
     - 2.096
     - 1.366
     - 0.529
   * - MPX output
     - mpx_data[0]
     - 13.333
     - 2.488
     - -2.812
     - 4.540
     - 4.153
     - 5.905
     - 1.291
   * -
     - mpx_data[17]
     - 13.333
     - 2.488
     - -2.812
     - 4.626
     - 4.264
     - 5.819
     - 1.402
   * -
     - mpx_valid
     - 13.333
     - 2.488
     - -2.812
     - 4.696
     - 4.319
     - 5.749
     - 1.457
   * - Audio output
     - aud_data[0]
     - 20.345
     - 7.478
     - -2.722
     - 3.923
     - 3.568
     - 8.343
     - 0.796
   * -
     - aud_data[47]
     - 20.345
     - 7.478
     - -2.722
     - 3.810
     - 3.439
     - 8.456
     - 0.668
   * -
     - aud_valid
     - 20.345
     - 7.478
     - -2.722
     - 3.857
     - 3.494
     - 8.410
     - 0.722
   * - AHB input
     - hsel
     - 20.000
     - 11.000
     - 0.000
     - 7.411
     - -2.793
     - 0.989
     - 2.743
   * -
     - haddr[13]
     - 20.000
     - 11.000
     - 0.000
     - 7.282
     - -3.274
     - 1.118
     - 3.224
   * -
     - hwdata[31]
     - 20.000
     - 11.000
     - 0.000
     - 5.132
     - -3.225
     - 3.268
     - 3.175
   * - AHB output
     - hreadyout
     - 20.000
     - 9.000
     - 0.000
     - 4.302
     - 3.818
     - 6.098
     - 3.768
   * -
     - hresp
     - 20.000
     - 9.000
     - 0.000
     - 4.019
     - 3.599
     - 6.381
     - 3.549
   * -
     - hrdata[31]
     - 20.000
     - 9.000
     - 0.000
     - 4.030
     - 3.662
     - 6.370
     - 3.612

All 221 ports with a budget were checked, and the worst is the hold margin of
bb_data[53] (0.273 ns). htrans[0] has no arc, because the netlist does not
use it. In shift mode the 81 scan ports were checked against the shift view
with a worst margin of 4.516 ns (scan_out[38] hold). scan_en has the longest
arc (15.3 ns of setup at ss), well inside the 30 ns that the tester leaves.

Released layout
---------------

On the layout of release 1.0 (runs R4 and R5, final DEF sha256 c1260f4f),
``make views-readback`` gave::

   readback timing mode func corner ss_100C_1v60 setup 1.0683 hold -1.1894 clocks 3
   readback timing mode func corner ff_n40C_1v95 setup 3.4037 hold 0.0829 clocks 3
   readback timing mode shift corner ss_100C_1v60 setup 6.3740 hold 0.5061 clocks 1
   readback timing mode shift corner ff_n40C_1v95 setup 5.2452 hold 0.1276 clocks 1
   readback timing mode capture corner ss_100C_1v60 setup 1.0683 hold -1.1894 clocks 3
   readback timing mode capture corner ff_n40C_1v95 setup 3.4037 hold 0.0829 clocks 3
   readback lef macro fmeq size 2389.000 x 1842.400 pins 312 obstructions li1,met1,met2,met3,met4 supplies VDD:met5,VSS:met5
   readback liberty fmeq_ss_100C_1v60 cell fmeq pins 312 arcs 500
   readback liberty fmeq_shift_ss_100C_1v60 cell fmeq pins 312 arcs 493
   readback gds top fmeq layers 52 bbox 2389.000 x 1842.400 die 2389.000 x 1842.400
   readback ports 221 checked, worst margin 0.237 ns
   readback ports 81 checked, worst margin 3.471 ns

The setup slack that sta reads with the standalone func SDC (+1.068 ns) lies
0.17 ns under sign-off's (+1.235 ns), on the pessimistic side. The worst
sign-off path runs between registers, so the port budgets do not explain it,
and the cause was not traced. The hold figure at the slow corner is negative
by construction, as above, since the merged file carries the fast corner's
arrival on its -min delays.

Bad inputs
----------

``make views-readback-bad`` failed all four, as it must::

   FAIL timing: Warning 366: fmeq_func.sdc line 153, port 'bb_vaild' not found.
   FAIL timing: Error: 1670 build/flow/readback/bad/truncated.spef line 715465, syntax error
   FAIL timing: no summary line in build/flow/readback/bad/spef.log
   FAIL lef: FAIL met5 obstructed over the supply pins
   FAIL bb_data[0]: 8.957 + -0.810 leaves -3.547 ns of the 5.000 ns period less 0.4 uncertainty

The cases are bb_valid mistyped in the func SDC, the slow SPEF cut at 20 MB,
the router's unchanged abstract, and a clk_dsp period of 5 ns for the port
check.

Not checked
-----------

The Liberty writer leaves out exceptions with -through or -to, so arcs that
only such an exception relaxes (the shift mode's bounds on the functional
outputs) are tighter in the view than in the block. The timing views and the
SRAM paths rest on the SRAM's typical Liberty at every corner. The GDS was read
for its top cell, layers and box only, and neither DRC nor LVS was run on it
here. The power netlist was written but not compared with the layout. The
merged SDC files were read at the slow and fast corners only, and the
per-corner files under sdc/ were written but not read back.
