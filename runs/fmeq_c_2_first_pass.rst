W3 and W4: fmeq_c's first full pass and its sign-off
=====================================================

W3 is the first full pass of the chosen floorplan (45 um pair channels,
29.5 um side margin), ``make VARIANT=fmeq_c final THREADS=8`` from synthesis
at commit 5662b26 in build/fmeq_c, then ``make VARIANT=fmeq_c -j2 signoff
THREADS=8 SIGNOFF_JOBS=8``: every stage, ``signoff run signoff/fmeq_c.toml``
in every mode, and the project's own checks. W4 is the same target at commit
03afae8 on W3's build with ``SIGNOFF_FLAGS=--record``, which wrote fmeq_c's
rows of runs/signoff.csv, and ``make VARIANT=fmeq_c -k signoff`` ran every
own check to the end. The layout stages did not run again for W4, since no
source of theirs changed. The same stages had run once before at 12 threads
and given the same final DEF (sha256 c3586474), so the result does not hang
on the thread count here.

Stages
------

- Synthesis: ``fmeq``'s netlist byte for byte (sha256 9b39dd64, ``make
  fmeq_c-check-synth-same``; the bad copy with one cell name changed fails).
- Floorplan: core 2181.32 x 1675.52 um, die 2201.78 x 1698.24 um
  (3,739,150 um2), 53.4% at the start of placement.
- Placement: worst setup +0.764 ns at ss_100C_1v60 with 5% OCV and the
  uncertainty, ideal clocks (u_blanker.out_sample[15]), the same as ``fmeq``
  at the same stage; no endpoint unconstrained in any mode, and the
  placement gate passes.
- Scan: 40 chains, 34 on clk_dsp, 5 on clk_aud and 1 on hclk, of 144 to 151
  flops (95.4%).
- Clock trees: the tree stage's option set 3 scored best (0.200, against
  0.238 to 0.459), with clk_dsp 2.761 to 2.990 ns and clk_aud 2.519 to
  2.684 ns on the global route. It padded 29 early leaves (4 clkbuf_2, 25
  clkbuf_8) and delayed no trunk; 20 clock pins were over the stage's 220 ps
  slew aim at ss, which the routed layout does not keep (below).
- Spares: 112 groups of 7 cells, 45 at the two register pages.
- Routing: the global route ahead of detailed routing left 368 gcell edges
  over their adjusted capacity, all with free tracks, so no overflow; the
  detailed route ended with 0 violations in its 12th pass.
- ECO stage on the extracted route: round 0 found no setup or hold miss
  (setup +1.244, hold +0.100 ns in the flow's own timing) and 127 slew and
  load misses against the held-back limits, most on long nets; it sized 15
  drivers of long nets one step up, buffered 10 nets and routed the 261
  nets it touched again. Round 1 left 2 misses, mended by 3 nets' wires;
  round 2 found nothing left.

Sign-off
--------

W3 ended ``SIGNOFF FAIL fmeq_c (not signed off): 30 passed; failed:
record``, the record check failing only because runs/signoff.csv had no row
for the level yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fmeq_c: run once with --record, and commit it

W4, with ``--record``:

::

   PASS  slack        66 of 66 items passed, 154 s
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed, 327 s
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 30 (all): rtl/fmeq_converter.sv:138: 'step == STEP_DECIDE && resume' stuck at 1, in the logic of u_converter.u_lead_gate.enable
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fmeq_c: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - W4
   * - Die area (goal)
     - at most 3,741,000 um2
     - 3,739,150 um2 (2201.78 x 1698.24 um)
   * - Setup, every mode and corner, 5% OCV
     - >= 0
     - +1.473 ns (func and capture, ss_100C_1v60,
       u_converter.read_fraction[0] to read_integer[11])
   * - Hold, every mode and corner
     - >= 0
     - +0.090 ns (func and capture, ff_n40C_1v95, bb_data[34] to
       u_equalizer.u_sequencer.pair_a[2])
   * - clk_dsp insertion, ss, func and capture (own check)
     - 2.6 to 3.2 ns, skew 0.6 ns, 0.1 ns kept
     - 2.711 to 2.963 ns, skew 0.252 ns (5,039 sinks)
   * - clk_aud insertion, ss, func and capture (own check)
     - at most 3.5 ns, skew 0.7 ns, 0.1 ns kept
     - 2.375 to 2.590 ns, skew 0.214 ns (732 sinks)
   * - Clock slew at tt_025C_1v80
     - <= 150 ps
     - 134.89 ps (u_fifo.u_write_pointer_sync.stage2[3]/CLK)
   * - Static IR drop (estimate)
     - 3% per rail
     - 0.121% VDD, 0.116% VSS (2.18 mV)
   * - Power, workload run, tt_025C_1v80 (estimate)
     - none
     - 77.45 mW, 45.28 mW of it in the SRAMs (24.0 mW fixed)
   * - DRC, LVS
     - clean, match
     - 0, match (202,098 instances, 48,049 nets, 314 ports)
   * - Utilization, routed
     - none
     - 55.9% (cells 483,641 um2 and macros 1,525,700 um2 of the core)
   * - Coverage, lines / branches
     - 90%
     - 98.572% / 97.496%
   * - Mutants, all / control logic
     - 85% / 70%
     - 29 of 30 / 20 of 20

The mutant that survives is ``fmeq``'s mutant 30, as in every release of
``fmeq`` since 1.1: it holds the converter's lead gate open, which the locked
bench does not see, and the own check ``make sim-converter-lead`` fails on
it (its bad run passed in W4, failing as it must).

Own checks of W4 (``make VARIANT=fmeq_c -k signoff``): insertion report PASS
(window and margin in func and capture), clock-gating checks at every gate
in 9 tables PASS, floorplan check of the final layout PASS (the outline rule
among them; the bad limit fails), scan shift through all 40 chains of the
final netlist PASS, four-state PASS, clock controller PASS, final
equivalence EQUIVALENT (and its planted bad copy not), router and antenna
gate PASS, supply feeds (246 points listed) PASS, converter lead and its
bad run, revision case on the final netlist (BENCH PASS, REVISION
0x0000_1200), power breakdown and bank activity PASS, and the views written
and read back (221 ports of func and capture with at least 0.373 ns left,
81 of shift with 3.595 ns); ``make VARIANT=fmeq_c views-readback-bad``
failed all four bad inputs.

Closure
-------

There was nothing left to close after the first pass: the sign-off run's
only failure was the missing record row, which is the level's first record,
not a fault of the layout. The one class of violation that the flow met was
the slew and load misses of the extracted route (127, on long nets through
the narrower gaps), which the scripted ECO stage mended on the routed
database in two rounds.

Against fmeq
------------

The clk_dsp tree came 0.02 ns earlier at the floor and 0.03 ns earlier at
the ceiling than ``fmeq``'s (2.733 to 2.991 ns), and clk_aud 0.4 ns earlier
(``fmeq`` 2.781 to 3.050 ns). Routed setup is 0.88 ns better than
``fmeq``'s +0.595 ns, and hold equal within 3 ps (``fmeq`` +0.087 ns). The
wire is 4% shorter (2,451,919 um against 2,544,490 um) and the power 1.1 mW
higher by estimate (``fmeq`` 76.4 mW), of which the 16 added spare groups
and the leaf padding are part; the split was not measured.

Not checked
-----------

The clock slew figure of the tree stage (its 220 ps aim at ss) was not
traced for the 20 pins over it, since sign-off's limit at tt holds with 15
ps to spare. The congestion of the gaps after detailed routing was read only
from the router's clean result, not measured per gap.
