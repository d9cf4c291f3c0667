R8 and R9: release 1.2, the first metal-only change
===================================================

Release 1.2 adds the REVISION register (design review L9) to the routed
layout of release 1.1 through its spare cells, in metal alone. The start is
release 1.1's final database, rebuilt by ``make base`` from commit 5f3c59c
in build/base/release_1_1. The change stage (``make eco-metal``,
flow/eco_metal.tcl) rewires spares and tie outputs on that database, routes
the changed nets and writes the database that ``make final`` turns into the
DEF, netlist and GDS.

The start
---------

The first rebuild of release 1.1 in this work took five minutes from an
empty build folder, at 8 threads, and its final DEF has sha256
a599a053bb1c83ea (``make check-base``)::

   PASS build/base/release_1_1/build/flow/final/fmeq.def: sha256 a599a053bb1c83eac8bdf86f83be36bda6c15b59d9cbc6bc7ffcfe492c2d4d59 (71581307 bytes) equals the recorded checksum
   FAIL build/base/fmeq_bad.def: sha256 6f9b9cd8..., recorded a599a053...
   the start check failed the changed DEF, as it must

That is the DEF of run R6, the release run of 1.1, so the start is release
1.1's own layout. Run R9 rebuilt it again in a clean clone with the same
checksum.

The change
----------

REVISION reads 0x0000_1200 at offset 0x40: release 1.2 in bits 15:8 and
metal revision 0 in bits 19:16. The page reads zero at that offset without
the change, so each bit that must read 1 (bits 9 and 12) and each metal
revision bit (bits 19:16) gets a spare mux ahead of its read-data register:
select low at word offset 0x10, the tie's value, else the old read data. A
first version put the metal revision in bits 3:0. The read mux drives those
registers through buf_1 cells about 140 um from them, and the spare groups lie
100 to 190 um from those cells, so every route through a mux broke the slew
limit less the repair margin (0.81 ns over 202 um at ss_100C_1v60) or found
no mux within reach. The drivers of bits 19:16 reach two free muxes each.
The stage keeps every new wire within its driver's reach and adds a spare
buf_4 where the driver's muxes are taken by other bits (bits 18 and 19).

The stage used 17 gates of six groups in the north-west quarter and the
outputs of their tie cells (doc/floorplan.rst, Spare cells). It broke 36
connections and made 55, took up the wires of 18 nets and routed them with
19 new ones in 8 s of detailed routing. The router cleared the six
violations of its first pass in its second, and put in five jumpers where
antenna ratios needed them, so no router or antenna violation is left and
no diode was added. Every cell of the start kept its master,
place, orientation and status. The stage's own report
(build/flow/reports/eco_metal.txt) gives each net:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed (um)
   * - eco_revision_offset_low_zero
     - spare_49_3/Y (nor2, address bits 1:0)
     - spare_49_2/A
     - 5.7
   * - eco_revision_offset_high_zero
     - spare_40_3/Y (nor2, address bits 3:2)
     - spare_40_5/A
     - 6.2
   * - eco_revision_offset_high_zero_buffered
     - spare_40_5/X
     - spare_49_2/B
     - 154.5
   * - eco_revision_offset_low_nonzero
     - spare_49_2/Y (nand2)
     - spare_41_3/A
     - 299.0
   * - eco_revision_offset_upper
     - spare_41_3/Y (nor2, address bit 5)
     - spare_41_2/A
     - 2.6
   * - eco_revision_select_n
     - spare_41_2/Y (nand2, address bit 4)
     - spare_41_5/A
     - 8.6
   * - eco_revision_select_n_root
     - spare_41_5/X
     - spare_35_5/A, spare_51_5/A
     - 453.9
   * - eco_revision_select_n_0
     - spare_35_5/X
     - S of spare_35_4, spare_40_4, spare_41_4
     - 313.0
   * - eco_revision_select_n_1
     - spare_51_5/X
     - S of spare_49_4, spare_50_4, spare_51_4
     - 312.4
   * - eco_revision_old_data_18_0
     - spare_50_5/X (repeater)
     - spare_51_4/A1
     - 157.0
   * - eco_revision_old_data_19_0
     - spare_49_5/X (repeater)
     - spare_41_4/A1
     - 309.1
   * - eco_revision_data_9, _12
     - spare_40_4/X, spare_35_4/X
     - D of read-data registers 9, 12
     - 262.9, 246.8
   * - eco_revision_data_16 to _19
     - spare_50_4/X, spare_49_4/X, spare_51_4/X, spare_41_4/X
     - D of read-data registers 16 to 19
     - 91.8, 261.9, 123.7, 185.2
   * - spare_40_high, spare_35_high
     - HI of the tie cells of groups 40 and 35
     - A0 of spare_40_4, spare_35_4
     - 12.9, 17.8

The rewired nets of the start are the six read-data nets, now ending on a
mux's A1 or a repeater (60.6 to 280.1 um), the six address copies that gained
a spare input (476 to 1,070 um, driven by buf_4 and clkbuf_8 repair
buffers), and the low tie nets of the six groups. The router also rerouted
seven neighbouring signal nets; no clock net was among them. The worst slew
on any rewired net is 0.658 ns at ss_100C_1v60 against the 0.675 ns that
the stage allows.

Only metal changed
------------------

Sign-off's frozen check compared the final DEF with release 1.1's:
base_layers, clock_tree, ports, pins, pin_order, outline and met5 unchanged,
with cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 44. li1 is not in the list, because the check counts each new
mcon via as an li1 change. ``make check-base-layers`` compared every layer
of the two GDS files, li1 included, shape for shape::

   allowed layer 67/44: 65 shapes differ, 1.879 um2
   allowed layer 68/20: 2518 shapes differ, 337.313 um2
   allowed layer 68/44: 261 shapes differ, 5.873 um2
   allowed layer 69/20: 2140 shapes differ, 344.400 um2
   allowed layer 69/44: 216 shapes differ, 8.640 um2
   allowed layer 70/20: 1665 shapes differ, 1160.866 um2
   allowed layer 70/44: 160 shapes differ, 6.400 um2
   allowed layer 71/20: 554 shapes differ, 701.553 um2
   52 layers compared, 8 differ, 0 outside 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20
   PASS only the layers of a metal-only change differ

so li1, met5, via4 and every layer below metal are equal, and only mcon,
met1 to met4 and their vias differ. The picture (runs/fmeq_eco_1_2.png,
``make layout-image-eco``) draws the changed wires in red over release
1.1's routing.

Copies that must fail
---------------------

``make eco-resize`` runs the same stage with one spare buffer (spare_35_5)
resized to buf_8. The stage itself stops on the changed cell, and sign-off's
frozen check on its DEF (``signoff run signoff/fmeq.toml -D
layout=build/eco_bad/resize/fmeq --only frozen``) failed::

   FAIL  frozen       6 of 7 items passed, 184 s
           fail base_layers: 2 changes: spare_35_5 (sky130_fd_sc_hd__buf_4 gone from 902.52 1292.0 MX), spare_35_5 (sky130_fd_sc_hd__buf_8 new at 902.52 1292.0 MX)

with cells_resized 1. ``make check-base-layers-bad`` failed its GDS on six
layers below metal (``FAIL layer 94/20: 1 shapes differ`` and five more).
``make eco-wrong-tie`` runs the stage with metal revision bit 16 on the high
tie, and ``make check-revision-netlist-bad`` ran the bench's revision case on
its netlist::

   BENCH FAIL at 4295.3 ns: read of 0040 gave 00011200, expected 00001200 (mask ffffffff, tolerance 0)
   metal revision bit 16 on the high tie: the revision case failed, as it must

Timing of the new paths
-----------------------

``make eco-paths`` reads the slack at every output of the spares in use and
at each register that they feed, one session for each mode and corner on the
final SPEF files. The register pins carry the end of every new path:

.. list-table::
   :header-rows: 1

   * - Read-data register D
     - Setup ss, func and capture (ns)
     - Setup ss, shift (ns)
     - Hold ss (ns)
     - Hold ff (ns)
   * - bit 9
     - +3.799
     - +40.266
     - +2.116
     - +0.602
   * - bit 12
     - +3.997
     - +40.464
     - +2.310
     - +0.664
   * - bit 16
     - +4.722
     - +41.189
     - +2.104
     - +0.607
   * - bit 17
     - +4.843
     - +41.310
     - +2.230
     - +0.625
   * - bit 18
     - +4.221
     - +40.688
     - +2.401
     - +0.706
   * - bit 19
     - +4.069
     - +40.536
     - +2.698
     - +0.794

Every spare output meets setup by at least +3.799 ns and hold by +0.602 ns
in every mode (build/flow/reports/eco_paths.txt). ``eco-paths-bad`` fails a
table with one setup slack set to -0.100 ns.

R8: sign-off of the change
--------------------------

R8 is ``make -k signoff SIGNOFF_FLAGS=--record THREADS=8`` in the working
checkout at commit e6587e1, on the build of the stages above. The sign-off
run took 51 minutes and the own checks 26 more::

   PASS  lock         3 of 3 items passed, 4 s
   OPEN  bench        15 of 16 items passed, 114 s
   OPEN  coverage     1 of 2 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  electrical   28 of 28 items passed, 364 s
   PASS  slack        66 of 66 items passed, 374 s
   PASS  frozen       7 of 7 items passed, 502 s
   OPEN  mutants      0 of 1 items passed, 1224 s
   PASS  lvs          10 of 10 items passed, 1618 s
   PASS  rtl          7 of 7 items passed, 1775 s
   PASS  power        5 of 5 items passed, 1818 s
   PASS  ir           2 of 2 items passed, 2250 s
   OPEN  gatesim      18 of 20 items passed, 2300 s
           fail synth/test=host: fails from seed1, seed2, seed3, ones: BENCH FAIL at 17415.3 ns: read of 0040 gave 00001200, expected 00000000 (mask ffffffff, tolerance 0)
           fail final/test=host: (the same)
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  faults       2 of 2 items passed, 90 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fmeq (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record

(the lines of the other 16 passing checks are left out). equiv compared the
final netlist with the synthesized new RTL and rtl with the new RTL itself,
both with the REVISION muxes in. The revision run passed on the RTL and on
both netlists from every start (gatesim). Every own check of ``make
signoff`` passed: insertion report, gate checks (994 gates, worst setup
+0.571 ns, hold +0.360 ns), floorplan and scan balance on the final DEF,
route, supply points, scan shift through the 40 chains of release 1.1, four
states, clock control, the final netlist's equivalence with the synthesized
one (and its bad case), the start's checksum, the layer comparison, the
slack of the spares, power breakdown, bank activity, the view read-back and
the converter lead check, each bad case failing as it must. The revision
case on the final netlist ended with BENCH PASS.

Against release 1.1 (run R6 and runs/signoff.csv of commit 5f3c59c):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (R8)
   * - Setup, worst of every mode and corner
     - +0.594591 ns
     - +0.594577 ns
   * - Hold, worst (ff_n40C_1v95)
     - +0.087334 ns
     - +0.087355 ns
   * - clk_dsp at ss_100C_1v60, func and capture
     - 2.732 to 2.990 ns
     - 2.733 to 2.991 ns
   * - Port budget read-back, worst margin
     - 0.064 ns (haddr[11])
     - 0.064 ns (haddr[11])
   * - Power (estimate)
     - 76.4093 mW
     - 76.4101 mW
   * - Cell area
     - 462,167 um2
     - 462,167 um2
   * - Wire length
     - 2.54098e+06 um
     - 2.54449e+06 um

The worst setup path lost 0.014 ps and the clk_dsp sinks came 1 ps later,
which takes the ceiling margin from 0.210 to 0.209 ns. No clock net was
rerouted, and the tree's cells and sinks are those of release 1.1 (frozen
check), so both come from the coupling of the new wires to their
neighbours. The power rose by 0.8 uW, which the spares now in use and their
wires switch. Every other margin of release 1.1 holds.

Listed misses
-------------

The locked host case was generated with release 1.1's register map. Among
its reads of undefined offsets it writes all ones to 0x40 and expects zero
back, which REVISION now rightly changes, so that one read fails on the RTL
and on both netlists. The coverage and mutant checks need every run to pass
with no mutant on, so they stop without a figure. tb/pending lists the four
items, and the bench and the case are not edited. Release 1.2 therefore has
no coverage or mutant figure of its own; those of release 1.1 (R6) were
measured on an RTL that differs only in the REVISION read.

R9: release run
---------------

R9 is ``make -k signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone
of commit 898c5b5 (R8's record) beside the lock, with an empty build folder.
It took 5,305 s. ``make base`` took release 1.1 out of commit 5f3c59c and
rebuilt it, and the start check passed with sha256 a599a053 again. The change
stage and ``make final`` then gave a final DEF equal to R8's byte for byte
(sha256 5057de1d). Under the release bars nothing may be open, so the listed
misses fail the run::

   PASS  lock         3 of 3 items passed, 3 s
   FAIL  bench        15 of 16 items passed, 148 s
   ERROR coverage     1 of 2 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  slack        66 of 66 items passed, 321 s
   PASS  frozen       7 of 7 items passed, 398 s
   ERROR mutants      0 of 1 items passed, 1262 s
   PASS  lvs          10 of 10 items passed, 1481 s
   PASS  rtl          7 of 7 items passed, 1788 s
   FAIL  gatesim      18 of 20 items passed, 2077 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  faults       2 of 2 items passed, 63 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fmeq (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels

(the lines of the other 19 passing checks are left out). The four failed
checks are the four rows of tb/pending, and each fails on the host case's
read of 0x40 alone; every other check passed, the record compared all 18
figures with R8's, and the lock passed. ``make -k`` went on after the failed
sign-off run, and every own check of ``make signoff`` passed, with the same
figures as R8 (insertion, gate checks, port read-back 0.064 ns, new-path
slack +3.799 and +0.602 ns, layer comparison, revision case on the final
netlist) and each bad case failing as it must. make exited 2, for the
sign-off run alone. Release 1.2 is therefore not signed off under the
release bars: it can be only once the host case is generated again with
release 1.2's register map, which is a change to a locked case.

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed 5 of 5 steps on
56424eb (9 minutes) and on f171420 (453 s). Its function step ends
SIGNOFF PARTIAL with bench, coverage and mutants open on the listed items,
which exits 0.

What was not run or not checked
-------------------------------

- Coverage and mutants have no figure for release 1.2 in R8 and R9 (listed
  misses); run R10 gave them once the host case was on release 1.2's map
  (release_1_2_signoff.rst).
- The frozen check does not name li1, and the layer comparison stands in
  for it there. Text labels are not compared by the layer comparison.
- DRC and LVS do not look inside the SRAMs, and the deck's density rules
  were not run, as in release 1.1.
- The timing of paths through the SRAMs, the power and the IR figures are
  estimates, as in release 1.1.
