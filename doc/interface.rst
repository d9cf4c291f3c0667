fmeq interface specification
============================

This is what a user of ``fmeq`` sees at its ports and registers. The
processing behind them is in the block specification (doc/spec.rst). The
three-lane derivative ``fmeq_l3`` has the same ports and registers, and the
few values that differ are given where they occur.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - clk_dsp
     - in
     - 1
     -
     - north centre
     - 75 MHz processing clock
   * - clk_aud
     - in
     - 1
     -
     - north centre
     - 49.152 MHz audio clock
   * - hclk
     - in
     - 1
     -
     - north centre
     - 50 MHz AHB clock
   * - scan_clk
     - in
     - 1
     -
     - north centre
     - 20 MHz tester clock
   * - rst_dsp_n
     - in
     - 1
     - async
     - north centre
     - clk_dsp domain reset, active low
   * - rst_aud_n
     - in
     - 1
     - async
     - north centre
     - clk_aud domain reset, active low
   * - bb_data
     - in
     - 64
     - clk_dsp
     - west
     - A_I (63:48), A_Q (47:32), B_I (31:16), B_Q (15:0), Q1.15
   * - bb_valid
     - in
     - 1
     - clk_dsp
     - west
     - one antenna pair at this edge
   * - mpx_data
     - out
     - 18
     - clk_dsp
     - east
     - MPX word, held between strobes
   * - mpx_valid
     - out
     - 1
     - clk_dsp
     - east
     - one-cycle strobe per MPX word, every 320 cycles at the full input rate
   * - aud_data
     - out
     - 48
     - clk_aud
     - east
     - left (47:24) and right (23:0), 24-bit signed, held between strobes
   * - aud_valid
     - out
     - 1
     - clk_aud
     - east
     - one-cycle strobe every 1,024 cycles
   * - hsel, haddr[13:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released on an hclk edge
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - shift enable, held at 0 in functional operation
   * - test_mode
     - in
     - 1
     - static
     - south
     - 1 in shift and capture, may change at any phase of clk_dsp and clk_aud
   * - test_occ_sel
     - in
     - 2
     - static
     - south
     - capture domain: 01 clk_dsp, 10 clk_aud
   * - scan_in, scan_out
     - in, out
     - 40 each, 47 in fmeq_l3
     - scan_clk
     - south
     - scan chains; scan_out is 0 while test_mode is 0

Baseband input
--------------

The down-converter presents one antenna pair with bb_valid high for one clk_dsp
cycle. The nominal rate is one pair every 80 cycles. A pair is accepted only if
the equalizer is ready and the previous accepted pair was at least 80 cycles
earlier. A pair that comes sooner is dropped and counted in DROP_COUNT, and
processing of the earlier pair is not disturbed. Gaps of any length are
allowed. There is no ready output, because the source runs from the same PLL
and never needs to stall.

MPX output
----------

mpx_valid pulses once for each MPX word, which stays on mpx_data until the next
pulse. The first word follows the fourth accepted pair. The latency from a pair
to its MPX word is fixed and below 200 cycles, and the order of words is the
order of pairs.

Audio output
------------

aud_valid is first set at the 1,026th clk_aud edge after rst_aud_n rises, then
every 1,024 cycles, without exception, for as long as rst_aud_n stays high. A
word is silent (zero) while the converter waits for input, which happens after
either reset, in gaps of the baseband stream, and while clk_dsp logic is in
reset. The first two words after clk_dsp enters reset may still carry audio,
because each word is computed in the period before its strobe.

AHB-Lite slave
--------------

Only 32-bit transfers (hsize = 010) to word-aligned addresses are supported. A
transfer of another size, to an unaligned or unmapped address, to a lane at or
above ``LANES`` (from 0x1800 in fmeq and from 0x1C00 in fmeq_l3), or to a
domain that is in reset or initializing, ends with a two-cycle ERROR response.
IDLE and BUSY transfers get a zero-wait OKAY. Accesses to memory and registers
of the clk_dsp and clk_aud domains pass through a four-phase bridge and insert
wait states. A register access inserts at most 12 wait states at the nominal
clock rates. A weight access
waits at most one frame (80 clk_dsp cycles) for its slot. Undefined offsets
within a register page read as zero, and writes to them and to read-only
registers are ignored with OKAY. The ranges 0x0200 to 0x0FFF, 0x2400 to 0x2FFF
and 0x3400 to 0x3FFF are unmapped and end with ERROR. hrdata holds the last
read value during writes and ERROR responses.

The decision that a domain is down is taken in the address phase, from the
synchronized state of the far side. A transfer that is already waiting when the
far side goes down gets wait states and then the ERROR response. A read that
the far side has already served may instead end with OKAY and the value that it
read. A write that
completed just before a reset of its far domain may still be answered with
ERROR, and it never lands after that reset.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
     - Domain
   * - 0x0000 to 0x00FF
     - clk_dsp registers
     - clk_dsp
   * - 0x0100 to 0x01FF
     - converter registers
     - clk_aud
   * - 0x1000 + 0x400 l to 0x13FF + 0x400 l
     - weights of lane l, 256 words (in fmeq_l3 lane 2 is at 0x1800 to
       0x1BFF)
     - clk_dsp
   * - 0x2000 to 0x23FF
     - MPX decimator coefficients, 256 words
     - clk_dsp
   * - 0x3000 to 0x33FF
     - converter coefficients, 256 words
     - clk_aud

clk_dsp registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x464D_4551
     -
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_100F
     - 0 adapt_enable, 1 leak_enable, 2 blank_enable, 3 stereo_enable,
       4 restart (write 1, reads 0), 15:8 spike_tap (0x10 is delay 16 of
       antenna A in lane 0)
   * - 0x08
     - MU
     - RW
     - 0x48
     - 3:0 mu shift s, step size 2^-s; 7:4 leak shift lk, leakage
       2^-(16 + lk)
   * - 0x0C
     - R2
     - RW
     - 0x2000
     - 15:0 constant-modulus target, unsigned Q1.15
   * - 0x10
     - BLANK_THRESHOLD
     - RW
     - 0x2000
     - 15:0 spike threshold on the phase-step difference
   * - 0x14
     - PILOT_FREQUENCY
     - RW
     - 348,178,682
     - write loads the pilot loop's frequency word before the next MPX sample,
       read returns its present value, so a read before that sample may return
       the earlier value
   * - 0x18
     - PILOT_GAIN
     - RW
     - 0x19
     - 3:0 KP, 7:4 KI
   * - 0x1C
     - MUTE_GAIN
     - RW
     - 0x7FFF
     - 15:0
   * - 0x20
     - BLEND_GAIN
     - RW
     - 0x0400
     - 15:0
   * - 0x24
     - STATUS
     - RO
     -
     - 0 ready (reads 1, because the page ends with ERROR until ready),
       1 pilot lock
   * - 0x28
     - DROP_COUNT
     - RO
     - 0
     - 15:0 pairs dropped for arriving early
   * - 0x2C
     - SPIKE_COUNT
     - RO
     - 0
     - 15:0 blanking windows opened
   * - 0x30
     - LEVEL
     - RO
     - 0
     - 15:0 smoothed input level
   * - 0x34
     - MULTIPATH
     - RO
     - 0
     - 15:0 smoothed modulus error
   * - 0x38
     - ERROR
     - RO
     - 0
     - 31:16 eI, 15:0 eQ of the last frame
   * - 0x3C
     - GAINS
     - RO
     -
     - 31:16 blend, 15:0 mute
   * - 0x40
     - REVISION
     - RO
     - 0x0000_1200 (fmeq)
     - 27:24 variant code, 19:16 metal revision, 15:12 release major,
       11:8 release minor

The settings take effect at the next frame or sample that starts after the
write is served. A write with restart = 1 also writes the other CONTROL fields,
and the sweep uses the new spike_tap. Every other offset of the page reads
zero with OKAY and ignores writes, as do the reserved bits of every register.

REVISION tells software which release and which variant of the block it
runs on. The release fields give the release whose RTL the block was built
from, and the metal revision counts the changes made to that release in metal
alone, starting from 0. Writes to REVISION are ignored, and it reads the same
value in every mode and after every reset.

.. list-table::
   :header-rows: 1

   * - Release
     - REVISION reads
   * - 1.0, 1.1
     - 0x0000_0000 (the offset is undefined there)
   * - 1.2 to 1.5
     - 0x0000_1200
   * - metal revision n of the last release
     - 0x000n_1200, for n from 1 to 15

In release 1.2's layout the four metal revision bits were taken each from its
own tie cell. From release 1.5, which is laid out from the RTL, synthesis
makes them constants, so a metal-only change sets its number with spare gates
(see the integration notes, Metal-only changes). The field sits in bits 19:16
and not in the low bits, because in release 1.1's layout the read-data
registers of bits 3:0 were driven by buf_1 cells that no spare mux lay within
reach of, while those of bits 19:16 were.

The variant code is 0 in ``fmeq`` and 1 in the three-lane ``fmeq_l3``. ID
reads 0x464D_4551 in both, so software reads REVISION to tell them apart.

.. list-table::
   :header-rows: 1

   * - Variant
     - LANES
     - REVISION reads
   * - fmeq
     - 2
     - 0x0000_1200
   * - fmeq_l3
     - 3
     - 0x0100_1200

Converter registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - CONTROL
     - RW
     - 0x0000_08C6
     - 3:0 KP (6), 7:4 KI (12), 11:8 TARGET_LEAD (8)
   * - 0x104
     - STATUS
     - RO
     -
     - 0 running, 15:8 lead
   * - 0x108
     - RATIO
     - RO
     -
     - present ratio, Q8.24
   * - 0x10C
     - UNDERRUN_COUNT
     - RO
     - 0
     - 15:0 silent words sent, saturating

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host access to a weight macro while frames run
     - Served between the frame's last write-back and the next pass. A write
       takes effect from the next pass, where the written weight is updated
       with that frame's error before use. A read returns the weight after the
       last write-back.
   * - Host weight write against a pending write-back of the same tap
     - The host waits until the write-back is done, so the host value always
       survives.
   * - Host weight access with no frames running (after reset, in a gap)
     - Served at once.
   * - Host access to decimator coefficients
     - Served while the MPX FIR does not read coefficients. A write takes
       effect from the next MPX word whose computation starts after it. A
       coefficient access waits at most for one word's coefficient reads, 65
       clk_dsp cycles (the 64 tap reads and the cycle that starts them).
   * - Host access to converter coefficients
     - Served while the converter does not read coefficients. A write takes
       effect from the next audio word whose computation starts after it. A
       coefficient access waits at most for one word's coefficient reads, 40
       clk_aud cycles.
   * - Host register write against a frame
     - The order is free. The new value applies from the next frame or sample
       that starts after the write. A pair's frame starts at the edge that
       accepts it. Its blanker and indicator samples start within 140 clk_dsp
       cycles of that edge, the MPX word that it completes within 168 and the
       stereo decoder's sample within 320. A write served within those cycles
       may or may not apply to them. ERROR shows the frame within 110 cycles,
       LEVEL, MULTIPATH and GAINS within 140, SPIKE_COUNT within 180, and
       PILOT_FREQUENCY and the pilot lock bit of STATUS within 300.
   * - bb_valid sooner than 80 cycles after the last accepted pair
     - The pair is dropped and counted. The running frame is unaffected.
   * - Two host transfers back to back
     - Served in order. The second address phase waits for hreadyout.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains and ports
   * - rst_dsp_n
     - clk_dsp logic clears. After release the 256-cycle sweep runs, then the
       block is ready. bb_valid is accepted from the 259th clk_dsp edge after
       rst_dsp_n rises (two synchronizer edges, then the sweep).
     - bb_valid is ignored and mpx_valid stays low until ready. Host accesses
       to clk_dsp addresses end with ERROR until ready. A host access that was
       waiting ends with ERROR, or as a read already served, and never lands later. The audio FIFO is
       flushed on both sides, and the converter sends silent words until new
       audio has built up its lead.
   * - rst_aud_n
     - clk_aud logic clears. The converter's output count restarts.
     - aud_valid stops until the first word after release (Audio output).
       Host accesses to
       clk_aud addresses end with ERROR until release, and a waiting one ends
       with ERROR, or as a read already served, and never lands. The FIFO is flushed, and the clk_dsp side
       drops audio words until the clk_aud side is back. MPX is unaffected.
   * - hresetn
     - The AHB slave and both host halves of the bridges clear. hreadyout is
       1 after release. The first transfer after release waits about two
       cycles while the far sides' state is synchronized again.
     - A request not yet served is dropped by the far side. One already served
       completes there, and its response is lost. Processing is unaffected.

A host access in the first hclk cycle after a reset of another domain ends
with ERROR, because the far side reports itself alive only after it has left
reset, finished its initialization and seen the request line low. Accesses are
served normally once it is alive. The host can poll STATUS.ready, which returns ERROR until then.
