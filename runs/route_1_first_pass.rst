R1: first pass to GDS and the first whole sign-off run
======================================================

R1 took the placed design of P4's flow (with port buffers added at placement)
through the trees of C2, shift-mode hold repair, routing on met1 to met4,
antenna repair, filler cells, the engineering-change stage, extraction at
three corners and the GDS merge. Every stage ran in a few seconds to a
minute on eight cores, and the whole chain from the placed database to the
views took under five minutes. The sign-off run took 31 minutes, most of it
in the DRC deck.

Hold in shift mode
------------------

The functional constraints hold scan_en and take scan_in out of hold
checks, so the first routed database met hold in func and capture and
missed it by 3.2 ns at ss_100C_1v60 in shift mode, on the paths from
scan_in and scan_en, whose minimum delay at the pin is 0 against a clock
that reaches the chains 3 ns later::

   u_converter.aud_data[11]$_DFFE_PP0P_/SCD    3.363    0.164   -3.199 (VIOLATED)

A stage of its own (``flow/shift_hold.tcl``) now reads the shift
constraints after the tree and repairs hold there, which took 373 delay
cells on 2,109 endpoints. The same stage brings the two shift_select flops,
which take scan_clk straight from the port, to within 0.5 ns of the mean
scan_clk arrival with four delay cells each. Before that, sign-off's clock
check failed their port skew by 3.18 ns in shift mode.

Sign-off failures
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Fix in R2
   * - antenna
     - 14 nets, met4 side area, worst ratio 4563 against 2774 (scan_en)
     - The flow read the kit's technology and cell LEFs, sign-off reads the
       platform's, whose gate areas are smaller, so the router's repair
       passed these nets
     - The flow reads the platform's LEFs, and ``check-route`` runs
       OpenROAD's own antenna check on the final DEF
   * - electrical
     - 26 pins over the 0.75 ns slew limit, up to 1.16 ns, all on nets that
       test_mode fans out to
     - Every mode holds test_mode, and design repair leaves held nets alone
     - Routing leaves test_mode free during repair
   * - electrical
     - 40 scan_out ports with no buffer
     - Port buffering ran with test_mode held, so the gated scan outputs
       were constant and were skipped
     - Port buffering runs with test_mode free
   * - parasitics, power, ir
     - 82 nets without parasitics, and power and IR stopped on
       ``net scan_out_gate\[7\] not found``
     - Scan insertion named the output gates ``scan_out_gate[N]``, which
       read back as a bus bit
     - The gates are named ``scan_out_gate_N``
   * - drc
     - 8 npc.2 markers
     - Each beside an ``and2_0`` that hold repair had sized down to
     - The _0 cells are kept out of the layout, as out of synthesis
   * - gatesim
     - final netlist, run test=scan, from every start
     - The scan case left scan_en at 1 after its last capture, see below
     - The case now returns scan_en to 0; passed in R2
   * - rtl
     - sync/hresetn: design.json states a synchronous reset, the RTL resets
       the AHB registers asynchronously
     - The design's description, not the layout
     - design.json now declares hresetn asynchronous; passed in R2
   * - record
     - no row in runs/signoff.csv
     - First whole run
     - R2 runs with ``--record``

The check reports that passed: lock, design, size, structure, bench,
coverage, mutants, equiv, grid, crossings, macros, slack, corners, placement,
clocks, constrained, sdc, exceptions, routing, lvs and goals. Figures of the
run::

   setup_slack_ns=0.49009 hold_slack_ns=0.067066 synth_cells=38735
   core_area_um2=4.31e+06 cell_area_um2=4.7443e+05 wire_length_um=2.6277e+06

Gatesim on the scan case
------------------------

The bench's scan case shifts and captures on each root in test mode, then
applies all resets and checks that the block works again bit for bit. It
passes on the synthesized netlist, which has no chains, and fails on the
final netlist from all four starts, first at 195.5 us, just after the return
to functional mode::

   BENCH FAIL at 195545.3 ns: ERROR to 0024 without its first cycle
   BENCH FAIL at 196245.3 ns: ERROR to 2000 held for more than one wait cycle
   BENCH FAIL at 215650.4 ns: no aud_valid for 1031 clk_aud cycles

Equivalence with scan held off passed, so the functional logic was the
RTL's. The case left scan_en at 1 after the last capture, which the RTL
ignores but which switches every scan multiplexer of the netlist, so the
registers kept shifting in functional mode. The case and the specification
now return scan_en to 0 before functional mode, and the run passed in R2.
