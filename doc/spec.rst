FM equalizer and stereo decoder specification
=============================================

``fmeq`` sits behind the two antenna inputs and the digital down-converter of a
car-radio IF receiver. It removes multipath from the two complex baseband
streams with a fractionally spaced constant-modulus (CMA) equalizer,
demodulates FM, blanks ignition spikes, delivers the multiplex (MPX) signal to
the RDS decoder, decodes stereo and delivers 48 kHz audio. It is one flat block
in sky130hd, clocked at 75 MHz, with eight 256x32 SRAM macros at two
equalizer lanes. Its derivative ``fmeq_l3`` has three lanes and ten macros
(`Three-lane derivative`_), and its derivative ``fmeq_c`` is the same block in
a smaller outline (`Compact-outline derivative`_).

Ports, registers and the outcome of colliding requests are in the interface
specification (doc/interface.rst). The reference model in ``model/`` follows
this document, and every rule below that a test needs is stated once here.

Data flow and rates
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Rate
     - Memories
   * - Baseband input, antennas A and B, 16-bit I and Q each
     - clk_dsp
     - 937.5 ksps, one pair per 80 cycles
     -
   * - Equalizer lanes (``LANES`` = 2, 3 in ``fmeq_l3``)
     - clk_dsp
     - one 64-tap pass per lane per pair
     - weights and history per lane
   * - Lane combiner and CMA error
     - clk_dsp
     - one error per pair
     -
   * - FM discriminator (serial CORDIC, vectoring)
     - clk_dsp
     - 937.5 ksps
     -
   * - Spike detector and linear-interpolation blanker
     - clk_dsp
     - 937.5 ksps
     -
   * - MPX decimating FIR, decimation 4
     - clk_dsp
     - 234.375 ksps, one word per 320 cycles
     - coefficients, history
   * - Pilot loop, stereo matrix, blend, soft mute, 15 kHz low-pass with
       decimation 4, de-emphasis
     - clk_dsp
     - 234.375 ksps in, 58.594 ksps out
     - FIR history in the decimator history macro
   * - Multipath and level indicator
     - clk_dsp
     - per pair, smoothed
     -
   * - Audio FIFO, 8 stereo words, Gray pointers
     - clk_dsp to clk_aud
     -
     -
   * - Sample-rate converter, polyphase FIR with ratio loop
     - clk_aud
     - 48 ksps, one word per 1,024 cycles
     - coefficients, history
   * - AHB-Lite slave and bridges
     - hclk
     -
     -

The chain up to the MPX output is bit-exact against the reference model. The
audio passes an asynchronous rate converter, whose words are exact for the
read position and ratio that the converter used, as given under
`Sample-rate converter`_.

Arithmetic conventions
----------------------

All data are two's complement. ``v >>> s`` is an arithmetic right shift, which
rounds toward minus infinity. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``.
``sat_N(v)`` clamps v to the range of an N-bit signed word. Angles are unsigned
words in which 2^16 (or 2^32 for the pilot phase) is one full turn. Sums and
products are formed at full width unless a width is stated.

Equalizer
---------

Lanes and taps
~~~~~~~~~~~~~~

Lane ``l`` (0 to ``LANES``-1) holds the taps for delays ``d = 32 l + k``,
``k`` = 0 to 31, of both antennas, so each lane has 64 complex taps. At two
lanes the line spans 64 samples, or 68 us, which covers the multipath delays
of up to 40 us measured in Design Considerations and Implementation of a
DSP-Based Car-Radio IF Processor (IEEE Journal of Solid-State Circuits, 2004),
Section IV, with margin. At three lanes it spans 96 samples, or 102 us. The
constant-modulus error and the blanking by linear interpolation follow
Section II-A of the same paper.

Samples ``x_a(n)`` are 16-bit I and Q in Q1.15. Weights ``w`` are 16-bit I and
Q in Q2.14, so 1.0 is 0x4000. One complex weight fills a 32-bit word, with I in
bits 31:16 and Q in bits 15:0. A history word has the same packing.

Pairs are numbered ``n`` = 0, 1, 2 and so on from the first pair accepted after
initialization.

Frame
~~~~~

The frame of pair ``n`` updates every tap with the error of the previous pair
and then uses the new weight, so the update is exact CMA, with no delayed-update
approximation::

   w'   = w - delta(w, e(n-1), x_a(n-1-d))
   y(n) = sum over lanes, antennas and k of  w' * x_a(n-d)

Before pair 0, ``e(-1)`` is zero and all history words are zero.

For a tap with weight ``w = (wI, wQ)``, error ``e = (eI, eQ)``, regressor
``x = (xI, xQ)`` and mu shift ``s`` (register MU)::

   pI = eI*xI + eQ*xQ                   (e times conj(x))
   pQ = eQ*xI - eI*xQ
   qI = pI + (leak ? ((wI << s) >>> lk) : 0) + DI
   qQ = pQ + (leak ? ((wQ << s) >>> lk) : 0) + DQ
   w'I = sat_16(wI - (qI >>> (16 + s)))
   w'Q = sat_16(wQ - (qQ >>> (16 + s)))

When CONTROL.adapt_enable is 0, ``w' = w``. The leak shift ``lk`` comes from
MU bits 7:4 (reset value 4). The term ``(w << s) >>> lk`` is a leakage of about
``w * 2^-(16 + lk)`` per update, 2^-20 at reset, rounded with the same dither,
and is present when CONTROL.leak_enable is 1. Without leakage, weight patterns
that act only in the empty part of the sampled band do not change ``y``,
receive no correcting error, and random-walk under the dither. The model's
leakage run puts that walk at several thousand LSB rms after an hour, against a
level value with leakage. A leakage of 2^-16 was found to hold the MPX
signal-to-noise ratio near 22 dB, so the reset value is 2^-20.

Dither
~~~~~~

With 16-bit weights, plain rounding sets most small increments to zero and the
adaptation stalls. Each lane therefore owns a 32-bit Galois LFSR ``L``. It is
loaded with ``0x9E3779B9 xor l`` at initialization. In each pass cycle of each
frame, whether or not adaptation is enabled, the lane forms::

   mask = 2^(16 + s) - 1
   DI = L and mask
   DQ = rotate_left(L, 16) and mask

and then advances ``L``: if bit 0 of ``L`` is 1, ``L = (L >> 1) xor
0x80200003``, else ``L = L >> 1`` (logical shift).

Pass order
~~~~~~~~~~

Pass cycle ``c`` = 0 to 63 handles antenna ``a = c / 32`` (A = 0, B = 1) and tap
``k = c mod 32`` in every lane at once. The LFSR steps follow this order.

Lane sum, output and error
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each complex product ``w' * x`` is formed at full width (Q3.29). A lane
accumulates its 64 products in 38 bits, and the combiner adds the lanes in 40
bits::

   yI = sat_16(rnd(sumI, 14))
   yQ = sat_16(rnd(sumQ, 14))
   m  = (yI*yI + yQ*yQ) >>> 15          (17 bits, unsigned)
   dm = m - R2                          (18 bits, signed; R2 from register R2)
   eI = sat_16(rnd(yI * dm, 15))
   eQ = sat_16(rnd(yQ * dm, 15))

``y(n)`` goes to the discriminator. ``min(|dm|, 65535)`` goes to the multipath
indicator. The error register takes ``e(n)`` when the frame completes.

Schedule and error loop
~~~~~~~~~~~~~~~~~~~~~~~

A frame begins on an accepted pair. Pass cycles 0 to 63 issue one tap read per
lane per cycle: the weight from the weight macro's read port, ``x_a(n-d)`` from
the history's read port and ``x_a(n-1-d)`` from the history's read-write port.
Delay 0 of the new pair comes from the input register instead of the history.
The new weight is written back through the weight macro's read-write port a few
cycles after its read. The new pair is written into the history through the
read-write port after the pass.

From the last tap product of frame ``n`` to ``e(n)`` at every lane's update
multipliers takes at most 12 cycles: the lane accumulator, the cross-lane sum,
``|y|^2 - R2``, the product with ``y``, rounding, and the registered fan-out to
the lanes. The lane sums and the error fan-out cross the macro field, so each
carries a register at both ends. With a pass of 64 cycles and about three tap
pipeline stages at each end, the frame fits in 80 cycles, which is the input
rate.

Pair acceptance
~~~~~~~~~~~~~~~

A pair is accepted when bb_valid is high at a clk_dsp edge while the equalizer
is ready (out of reset and initialized) and at least 80 cycles have passed since
the previous accepted pair. A pair that arrives sooner is dropped, the dropped
pair counter (DROP_COUNT) increments and saturates at 0xFFFF, and the frame in
progress is unaffected. A pair presented while the equalizer is not ready is
ignored and not counted.

History ring
~~~~~~~~~~~~

Every lane keeps the whole delay line in its own history macro, as two rings of
128 words, one per antenna. Sample ``x_a(n)`` lies at word ``128 a + (n mod
128)``. A pass needs ``x(n)`` down to ``x(n-1-(32 LANES - 1))``, which is
``32 LANES + 1`` samples per antenna, so a ring of exactly ``32 LANES`` words
would lose the last tap's regressor. 128 words serve every allowed ``LANES``.

Weight memory
~~~~~~~~~~~~~

The weight of antenna ``a`` and tap ``k`` lies at word ``32 a + k``. Words 64
to 255 are not used by the datapath but are read and written by the host like
the others.

Initialization
~~~~~~~~~~~~~~

After rst_dsp_n is released, and after a write of 1 to CONTROL.restart, a
hardware sweep of 256 cycles clears every history word of every lane and writes
every weight word. The weight at the tap selected by CONTROL.spike_tap (bits 7:6
lane, bit 5 antenna, bits 4:0 k) gets 0x4000_0000 (1.0 + j0), and all others
zero. A selected lane at or above ``LANES`` loads no spike. The sweep also
seeds the LFSRs, clears the error and the pair count, and clears the
decimator's and stereo decoder's histories. A restart also returns the
discriminator (``z(-1) = 0``), the blanker, the indicator and the stereo
decoder (``F``, ``phi``, ``LK`` and the de-emphasis state) to their reset
state. A frame still in flight when the restart arrives finishes inside the
equalizer, but its output is dropped, so neither the indicator nor the units
after the equalizer see it. DROP_COUNT and SPIKE_COUNT are cleared only by
rst_dsp_n. The equalizer is ready when the sweep ends. Until then bb_valid is ignored and host accesses to clk_dsp
addresses end with ERROR.

Usable step size
~~~~~~~~~~~~~~~~

The model's convergence run (``make -C model convergence``) gives the step
size range for each input level. It is run against a floating-point CMA on a
two-path channel with a 40 us echo at half amplitude. The table is filled in
from ``model/convergence.txt`` and names that run.

.. include:: ../model/convergence.rst

FM discriminator
----------------

A serial CORDIC in vectoring mode turns ``y(n)`` into its phase ``z(n)``, one
iteration per cycle, with 20-bit internal words::

   x = yI, q = yQ, z = 0
   if x < 0:  x = -x, q = -q, z = 0x8000
   for i in 0 .. 13:
      if q >= 0:  x, q, z = x + (q >>> i), q - (x >>> i), z + A[i]
      else:       x, q, z = x - (q >>> i), q + (x >>> i), z - A[i]

The angles ``A[i] = floor(atan(2^-i) / (2 pi) * 65536 + 0.5)`` are 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. ``z`` wraps modulo 2^16.
The output is the phase step ``f(n) = z(n) - z(n-1)`` modulo 2^16 taken as a
16-bit signed word, with ``z(-1) = 0``. A deviation of 75 kHz gives a step of
about 5,243.

Spike blanker
-------------

Ignition spikes show as large steps of ``f``. With ``h(n) = f(n) - f(n-1)`` (17
bits, ``f(-1) = 0``), a spike is detected at ``n0`` when CONTROL.blank_enable is
1, ``|h(n0)| > BLANK_THRESHOLD``, and no window was opened at ``n0-8`` to
``n0-1``. Each window replaces the seven samples ``n0-2`` to ``n0+4`` by a
straight line between the untouched neighbours ``f(n0-3)`` and ``f(n0+5)``::

   g(n0-3+j) = f(n0-3) + (((f(n0+5) - f(n0-3)) * j) >>> 3)      j = 1 .. 7

Windows therefore never overlap, and a spike that falls within eight samples of
an open window is not blanked. The blanker delays the stream by exactly 8
samples. Output sample ``m`` is ``g(m-8)``, where ``g`` equals ``f`` outside
windows, and the first 8 outputs after initialization are zero even where a
window covers them. Note that ``f(0)`` is the absolute phase of the first
sample, so sample 0 usually opens a window. SPIKE_COUNT
counts opened windows and saturates at 0xFFFF.

The delay line is 9 samples long, so it is kept in registers.

MPX decimator
-------------

Blanked samples ``g`` (numbered from 0 after initialization) are written to a
ring of 128 words in the decimator history macro. After every fourth sample,
that is after sample ``4 j + 3``, the FIR forms::

   acc = sum over k = 0 .. 63 of  c_k * g(4 j + 3 - k)
   mpx(j) = sat_18(rnd(acc, 13))

Coefficient ``c_k`` is the signed 16-bit value in bits 15:0 of word ``k`` of
the coefficient macro (Q1.15), and samples before 0 are zero. The host loads the
coefficients. With a DC gain of 1.0, the MPX word is four times the phase step,
so 75 kHz of deviation reads about 20,970. Each ``mpx(j)`` appears on mpx_data
with a one-cycle mpx_valid pulse. mpx_data holds its value between pulses.

Multipath and level indicator
-----------------------------

Per accepted pair the indicator takes the input level ``v = |A_I| + |A_Q| +
|B_I| + |B_Q|`` (18 bits) and the modulus error ``u = min(|dm|, 65535)`` of the
same frame, and smooths both with a time constant of 256 pairs::

   LA = LA + (((v << 8) - LA) >>> 8)          (27 bits)
   MA = MA + (((u << 8) - MA) >>> 8)          (25 bits)
   level     = LA >> 10                       (16 bits)
   multipath = MA >> 8                        (16 bits)
   mute  = min(32767, (level * MUTE_GAIN) >> 10)
   blend = max(0, 32767 - ((multipath * BLEND_GAIN) >> 10))

mute and blend are Q1.15 gains for the stereo decoder.

Pilot loop and stereo decoder
-----------------------------

At each MPX sample ``mpx`` the decoder works with a 32-bit phase ``phi`` and
the sine table ``SIN(p) = T(p)`` for 9-bit ``p``, built from the quarter table
``T[k] = floor(32767 sin(2 pi k / 512) + 0.5)``, ``k`` = 0 to 128::

   SIN(p) = T[p]          0 <= p <= 128
            T[256-p]    128 <  p <  256
           -T[p-256]    256 <= p <= 384
           -T[512-p]    384 <  p <  512

   p    = phi[31:23]
   S    = SIN(p)
   C    = SIN((p + 128) mod 512)
   S2   = SIN(phi[30:22])
   pd   = (mpx * C) >>> 15                       phase detector
   iq   = (mpx * S) >>> 15                       in-phase pilot
   F    = F + (pd >>> KI)                        32 bits, wrapping
   phi  = phi + F + (pd << KP)                   32 bits, wrapping
   LK   = LK + (((iq << 4) - LK) >>> 8)          24 bits, signed
   lock = (LK >>> 4) > 256

``F`` starts at 348,178,682 (19 kHz at 234.375 ksps) and ``phi`` at 0. KP and
KI come from PILOT_GAIN. A host write to PILOT_FREQUENCY loads ``F`` before
the next MPX sample. The lines above run in the order listed: ``S``, ``C`` and
``S2`` use ``phi`` before the update, ``F`` is updated first and ``phi`` adds
the new ``F``, and ``LK`` is updated before ``lock`` and the sum path use it.

The pilot is removed from the sum path by subtracting its estimate, and the
difference signal is taken from the 38 kHz subcarrier::

   sum  = sat_18(mpx - ((2 * (LK >>> 4) * S) >>> 15))
   diff = sat_18((mpx * S2) >>> 14)

Both paths pass the same 64-tap symmetric low-pass filter ``h`` (taps summing
to 32768, -3 dB at 15 kHz, -46 dB at 23 kHz), evaluated after every fourth MPX
sample ``4 i + 3``. ``h_0`` to ``h_31`` are 5, 7, 6, 1, -10, -26, -44, -58,
-61, -47, -10, 49, 120, 190, 238, 240, 181, 51, -140, -365, -580, -726, -743,
-581, -208, 376, 1135, 2002, 2882, 3667, 4258 and 4575, and
``h_(63-k) = h_k``. The rounding shift of 7 makes the audio words 256 times
the MPX scale, so 75 kHz of deviation in one channel comes to about 64% of the
24-bit range::

   s = sat_24(rnd(sum over k of h_k * sum(4 i + 3 - k), 7))
   t = sat_24(rnd(sum over k of h_k * diff(4 i + 3 - k), 7))
   t' = (stereo_enable and lock) ? (t * blend) >>> 15 : 0
   L = sat_24(s + t'),  R = sat_24(s - t')
   L = (L * mute) >>> 15,  R = (R * mute) >>> 15
   EL = EL + (((L - EL) * 9476) >>> 15)      de-emphasis, 50 us
   ER = ER + (((R - ER) * 9476) >>> 15)

The output pair ``(EL, ER)`` goes to the audio FIFO at 58.594 ksps. The word
computed after MPX sample ``4 i + 3`` uses the mute and blend gains and the
settings in force after the pair that completed that MPX sample. The filter
histories (64 words for each path) are kept in words 128 to 255 of the
decimator history macro.

Audio FIFO
----------

The FIFO holds 8 stereo words of 48 bits, left in bits 47:24. Its pointers
cross in Gray code, and the words are held in clk_dsp registers that the
clk_aud side reads only behind a synchronized pointer. A word offered while the
FIFO is full is dropped.

Each side's pointer is cleared only by its own reset or by a synchronous clear
in its own clock. A side that sees, through a synchronizer, that the other side
is in reset clears its pointer and stays clear until the other side is back.
The clk_aud side starts reading again only after the clk_dsp side has
acknowledged the flush, so neither side clears live logic of the other
asynchronously. ``source_alive`` tells the converter whether the clk_dsp side is
running.

Sample-rate converter
---------------------

The converter makes exactly one stereo word every 1,024 clk_aud cycles for as
long as it is out of reset (first strobe in the interface specification, Audio
output). It pulls FIFO
words into a history ring of 128 stereo samples (word ``2 i`` left, ``2 i + 1``
right, 24 bits sign-extended) in its history macro, and interpolates with a
polyphase FIR of 32 phases and 8 taps. Coefficient ``h[p][t]`` is bits 15:0 of
word ``8 p + t`` of its coefficient macro (Q1.15), loaded by the host.

A read position ``r`` with a 24-bit fraction ``f`` advances by the ratio
``rho`` (Q8.24) per output word. The output is::

   p = f[23:19]
   out = sat_24(rnd(sum over t = 0 .. 7 of h[p][t] * x(r - t), 15))

The lead ``lead = w - 1 - r`` counts the samples written ahead of the newest
one used. Once per output word the ratio loop updates ``rho`` from the lead
error ``err = lead - TARGET_LEAD``::

   I   = I + (err << (24 - KI))
   rho = 0x0138_8000 + I + (err << (24 - KP))

0x0138_8000 is 1.220703125, which is 58.594 kHz over 48 kHz with both clocks at
their nominal rates. KP, KI and TARGET_LEAD come from the converter CONTROL
register.

When the needed sample has not arrived (``lead < 0``), or the source is not
alive, the converter sends a silent word (zero), freezes ``I``, and waits until
the lead reaches TARGET_LEAD again, then resumes with ``r = w - 1 -
TARGET_LEAD``. UNDERRUN_COUNT counts every silent word. The ratio error is
clamped to -256 to 255 samples and ``I`` saturates at 32 bits. ``rho`` is held
between 0x0027_1000, an eighth of the nominal ratio, and 0xFFFF_FFFF. The
floor keeps the read position moving, so in a gap of the stream the lead runs
below zero and the words go silent at every KP, KI and TARGET_LEAD. After a
word whose ``rho`` was held at the floor, a negative ``err`` leaves ``I``
unchanged, so the gap does not wind ``I`` up. A loss of the
source between two words is remembered, so even a short clk_dsp reset gives at
least one silent word and a new start. The same wait applies after its own reset.
While the source is lost, ``r`` is held 7 samples past the write position (7
after the converter's reset), so a start needs 8 + TARGET_LEAD new samples and
reads none from before. An
audio DSP that takes aud_valid as its sample tick therefore loses no tick while
the source restarts or pauses.

Every non-silent output word must equal the arithmetic above exactly, for the
read position and ratio in effect when the word was computed. The ratio loop
follows the real phase of two free-running clocks, so the model cannot say in
advance which position and ratio a word will use, but once they are known the
word is fully determined. A tolerance would therefore only hide faults in the
low bits of the sum, such as a wrong rounding constant or a lost product bit,
which move a word by a few LSB. The converter's STATUS and RATIO registers
show the lead and the ratio, so that a testbench can follow the position word
by word.

As an accuracy figure, with both clocks at nominal frequency, a sustained
stereo stimulus and the ratio loop settled for 20 ms, the output matches an
ideal resampling of the stereo decoder output within 1% of full scale (84,000
LSB of the 24-bit word). This describes the polyphase filter and the loop, not
the arithmetic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Modes
   * - clk_dsp
     - 13.333 ns
     - 0.4 / 0.05 ns
     - func, capture
   * - clk_aud
     - 20.345 ns
     - 0.6 / 0.05 ns
     - func, capture
   * - hclk
     - 20.0 ns
     - 0.6 / 0.05 ns
     - func
   * - scan_clk
     - 50.0 ns
     - 0.6 / 0.05 ns
     - shift, capture

The three functional clocks are asynchronous to each other, and no clock is
divided.

Root clock controllers
~~~~~~~~~~~~~~~~~~~~~~

The clk_dsp and clk_aud roots each pass one integrated clock gate and then one
clock mux to scan_clk. The gate is held open in functional mode (test_mode = 0)
and opens in test mode only for the capture pulse window. Its test enable is
tied low, because a gate left open in shift would pass a runt edge at the mode
switch. The functional and capture paths are the same cells, so their insertion
delays are equal.

Each controller resamples scan_en on the falling edge of scan_clk. The mux
selects scan_clk while test_mode and the resampled scan_en are both 1, so the
select changes only while scan_clk is low. scan_en may change only in the
20 ns after a rising edge of scan_clk. A change after a falling edge would
reach every scan multiplexer before the next rising edge, while the mux still
holds its previous select. The clk_dsp and clk_aud registers would then take
one slow capture edge before the launch and capture pulses when scan_en falls,
and the hclk chain would shift once more than the others when it rises.

When the resampled scan_en falls in test mode and test_occ_sel selects the
domain (01 for clk_dsp, 10 for clk_aud), the controller synchronizes that event
into its root clock with two registers, waits two more cycles, and then holds
the gate enable high for exactly two root cycles. The mux output therefore
carries exactly two pulses one functional period apart, a launch and a capture.
The controller arms only after it has seen shift (the resampled scan_en at 1),
so entering test mode straight into capture gives no pulses. The pulse window
closes within seven root cycles of the resampling edge, so scan_en must stay low
for at least four scan_clk periods. hclk logic uses scan_clk
for both shift and capture.

The controller's own registers run on the ungated root clock, are held in their
idle state while test_mode is 0, and are not scanned, because their state
decides the number of capture pulses and a scanned value would change it.

The clk_dsp root of the three-lane derivative is built from faster cells, with
the same function (FMEQ_FAST_DSP_ROOT, module ``fmeq_clock_root``). A latch
that is open while the root clock is low (sky130_fd_sc_hd__dlxtn_2) holds the
gate enable, and two levels of NAND gates form the AND-OR of the gated root
clock and scan_clk:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Size
   * - ``u_latch``
     - enable, latched while clk_dsp is high
     - dlxtn_2
   * - ``u_clock_nand``
     - NAND of clk_dsp and the latched enable
     - nand2_4
   * - ``u_scan_nand``
     - NAND of scan_clk and the select
     - nand2_2
   * - ``u_out_nand``
     - NAND of the two, the root output
     - nand2_8

The output equals the released mux only while the enable is low whenever the
select is high. The controller keeps it so, because the enable is high only
in functional mode, where the select is held low, or in the capture window,
which opens after the resampled scan_en has fallen and closes before it can
rise again. The select still changes only while scan_clk is low. The root
clock passes two NAND stages in place of the gate and the mux, which took
0.66 ns at the slow corner in the derivative's first layouts. This is a change
of the derivative's RTL after its freeze, made because its clk_dsp insertion
delay stayed above the window with the released root (runs V6 and V7). The
clk_aud root of the derivative and both roots of ``fmeq`` are the released
ones, cell for cell.

In the layout the latch is one of the controller's own sinks and is clocked
from the same clock net as the pulse-window register, which launches the
enable. The enable therefore changes only after the latch has closed, and the
clock-gating check at the enable input of ``u_clock_nand`` is timed in every
mode. The cells keep their names and sizes through synthesis and layout, and
the latch is the one latch cell of the netlist.

Resets
~~~~~~

rst_dsp_n and rst_aud_n are asynchronous, and each has its own synchronizer
(asynchronous assertion, release after two edges of its root clock). The
synchronizer is clocked behind the root controller, like the rest of its
domain, so it takes the capture pulses and sits in its domain's scan chains.
In test mode each domain's reset comes from its pin through a mux after the
synchronizer, so a 0 shifted through a synchronizer cannot clear its own domain.
hresetn is released by the fabric on an hclk edge and is timed as an AHB input.

A reset of one domain leaves the other two running. What each reset does at the
ports is listed in the interface specification.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_dsp, clk_aud, hclk
   * - shift
     - 1
     - 1
     - scan_clk everywhere
   * - capture
     - 1
     - 0
     - two clk_dsp or clk_aud pulses from the controller, scan_clk for hclk logic

scan_en drives the scan multiplexer of every register directly, so it must be
held at 0 in functional operation.

Crossings
~~~~~~~~~

The crossings are the two host bridges (held request data qualified by a
synchronized request or acknowledge), the audio FIFO (Gray pointers and held
words) and the resets. Each is bounded in every mode by a maximum delay without
clock latency and has no hold check. In capture mode they are not timed at
speed, because each pattern pulses one domain only.

Test
----

Scan is full. Scan flip-flops replace the plain ones after the floorplan, and
the chains are stitched by location after global placement, split by domain
(clk_dsp, clk_aud, hclk), with every chain within 10% of the longest. No chain
ends on a synchronizer's first stage. scan_out is gated by test_mode.

Clock gating
~~~~~~~~~~~~

Every register bank of eight or more bits that holds its value on more than
half of the cycles sits behind a bank clock gate, unless the table of
exceptions below gives the reason. The gates are written in the RTL, one per
load condition of a module, and the gated block no longer tests that
condition. A bank with an asynchronous reset uses ``fmeq_bank_gate``, whose
gate is held open while the domain's reset is asserted. Other banks use
``fmeq_clock_gate``. Both are ``sdlclkp`` cells, and at most one of them lies
between a root controller and any register.

The gate is held open in reset rather than shut by it. The
asynchronous clear gives the bank its reset value either way, but a
simulation that starts in reset sees no clear edge, and only clock edges then
give the bank its reset value. An open gate also needs no recovery check on
its enable, because the reset only opens it. The reset term enters the enable
ahead of the gate's latch and is timed as a clock-gating check.

Synthesis infers no gates. The domain resets pass the test-mode bypass mux,
and synthesis cannot take an enable that reads a register cleared through it
(runs/gating_1_cause.rst). The scan step joins every bank gate's test enable
to scan_en, so in shift mode every gate passes the clock. In capture mode a
bank gate takes its functional enable from the state that shift loaded, so a
capture pulse loads exactly the banks whose enables the pattern sets. The
layout copies each gate out to its registers before the clock tree is built,
each copy driving at most eight registers of its bank within 50 um, and
builds the tree with the copies in the place of leaf cells, so that the tree
balances gated and ungated registers together.

.. list-table:: Banks left on the root clock
   :header-rows: 1

   * - Banks
     - Reason
   * - Lane pass pipelines (``tap_valid`` stages 3 to 8: products, offsets,
       scaled weights, sums, dither, weight port 0 and read addresses)
     - They load on 64 of every 80 cycles (78.2% in the workload run), so
       they hold their value on less than half of the cycles. Gated with the
       clock tree of that time (commit ac05a49), they put every lane register
       past the clk_dsp insertion window.
   * - ``tap_valid``, ``u_converter.cycle_count``, ``u_sine.magnitude``
     - They load on every cycle.

Floorplan
---------

The floorplan, with its sizes and margins, is in doc/floorplan.rst.

Releases and metal-only changes
-------------------------------

Release 1.5 is laid out from its RTL at all three levels, with every cell,
clock tree and scan chain placed anew and the outline, pins and power grid of
the earlier releases. Its RTL holds the read data of a host bridge through a
reset of the far domain, and bounds the converter's ratio from below (AHB-Lite
slave in the interface specification, and Sample-rate converter above).
REVISION still reads 0x0000_1200, because the function it names is release
1.2's, so software cannot tell release 1.5 from releases 1.2 to 1.4 by it.

Release 1.2 added the REVISION register (interface specification, clk_dsp
registers) as a metal-only change of release 1.1: the register's decode and
read-data muxes were made from the spare cells placed in release 1.1's layout
(doc/floorplan.rst, Spare cells). Later metal-only changes start from the
routed layout of the release they change and follow the rules below.

A metal-only change leaves every mask below the first metal layer alone. In
sky130 these base layers are the wells, diffusion and taps, the implants,
poly, licon and li1. The standard cells are drawn in them, li1 included,
because li1 is the cells' local interconnect. The flow's router draws no wire on li1
(signals are routed on met1 to met4), so li1 changes only where a new mcon
lands on a cell pin, and such a landing is the size of the mcon cut and lies
inside the pin's own li1. A metal-only change may therefore draw on mcon,
met1 to met4 and the vias between them. met5 and via4 carry the power grid
alone and stay unchanged as well, so the grid and its sign-off figures carry
over.

No cell is added, removed, moved or resized, fillers, taps, decaps, ties,
spares and clock cells included. Only the inputs of spare cells leave their
group's tie net, spare outputs are joined, tie outputs are joined to spare
inputs, and register inputs move from their old driver to a spare's output.
The scan chains, clock trees and ports stay those of the release that is
changed.

Three-lane derivative
---------------------

``fmeq_l3`` is ``fmeq`` built with ``LANES`` = 3, for receivers that must
equalize echoes longer than two lanes reach. Each lane keeps its 32 taps per
antenna, and lane 2 holds delays 64 to 95. The taps are one pair apart
(1/937.5 ksps, or 1.0667 us), so a lane spans 34 us, and the delay line grows
from 68 us to 102 us at the same sample rate. The rest of this specification
holds for both variants, except where this section says otherwise.

The frame is the same. The three lanes step through the same 64-cycle pass
side by side, and a pair still arrives every 80 clk_dsp cycles. The cross-lane
sum takes a third input and the error fans out to a third lane, and both keep
their register at each end. The third input widens the lane sum inside the
same stage, so the error loop is the RTL path of ``fmeq``, 10 cycles by
design against the 12 allowed. The history rings of 128 words per antenna hold the 97
samples that three lanes need (32 ``LANES`` + 1).

The derivative has ten 256x32 SRAM macros
(sky130_sram_1kbyte_1rw1r_32x256_8): the weights and the history of each of
lanes 0, 1 and 2, the decimator pair and the converter pair.

Its level is ``fmeq_l3``, and the top module is still ``fmeq``. The design
file designs/fmeq_l3.json sets the defines FMEQ_LANES to 3 and
FMEQ_SCAN_CHAINS to 47, and without them the package ``fmeq_pkg`` keeps the
values of ``fmeq``, 2 and 40. At these defaults the defines change nothing in
the synthesized netlist of ``fmeq``. The sign-off configuration is signoff/fmeq_l3.toml, which includes
the specification's limits from signoff/fmeq_l3.limits.toml.

Software sees lane 2's weights at 0x1800 to 0x1BFF, by the same rule of
0x1000 + 0x400 l. A transfer to 0x1C00 to 0x1FFF, where a fourth lane would
sit, ends with ERROR in both variants. CONTROL.spike_tap keeps its fields, and
its lane field reaches lane 2 (0x80 is delay 64 of antenna A). ID reads
0x464D_4551 in both variants, and software tells them apart by the variant
code in REVISION bits 27:24, which is 0 in ``fmeq`` and 1 in ``fmeq_l3``
(interface specification, clk_dsp registers). Every value that ``fmeq``
returns is unchanged, REVISION's 0x0000_1200 included.

Run V1 is the trial synthesis of the derivative's RTL, with the synthesis
script and settings of ``fmeq``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmeq``, same script
     - ``fmeq_l3``, run V1
   * - Synthesized cells
     - 35,849
     - 46,146
   * - Registers
     - 5,908
     - 7,051
   * - Cell area as synthesis counts it, macros included
     -
     - 2,359,674 um2
   * - Placed logic cells
     - 42,692
     - about 55,000, scaled from ``fmeq``; 54,092 placed in run V5

The plan estimated about 50,000 placed cells. ``fmeq`` placed 42,692 logic
cells from its 35,849 synthesized ones, and the same ratio gives about 55,000
for the derivative, which is within a quarter of the estimate. The placed
count of run V5 (spare, tap and filler cells aside) is 8% above it. The
outline was derived, as that of ``fmeq`` was, from 46% utilization at W = 1.3
H of the scan-inserted netlist, and is frozen with the derivative's RTL (core
2637.64 x 2029.12 um, floorplan document, Three-lane derivative).

The scan chains follow the register count (design review D1). With 7,051
registers, 40 chains cannot all stay within 10% of the longest, so the
derivative has 47 (``SCAN_CHAINS``): 41 on clk_dsp, 5 on clk_aud and 1 on
hclk, where ``fmeq`` has 34, 5 and 1. The seven added scan_in and scan_out
pins are placed on the south edge beside the others.

Compact-outline derivative
--------------------------

``fmeq_c`` is ``fmeq`` laid out in an outline of at most 85% of ``fmeq``'s
signed die, for chips that give the block a smaller slot. It has the same RTL,
the same synthesized netlist, the same ports and the same function; only the
physical design differs. Everything this specification says of ``fmeq`` holds
for it unchanged: the four clocks and their uncertainties, the three modes,
every port budget and its pin side, setup at ss_100C_1v60 with 5% OCV in all
three modes and hold at ss and ff, the clk_dsp insertion window of 2.6 to 3.2
ns in func and capture with 0.6 ns of skew, clk_aud at most 3.5 ns with 0.7 ns
of skew (the project keeps 0.1 ns to each bound), signals on met1 to met4 and
met5 for the grid alone, static IR drop within 3% per rail with each SRAM at 3
mW, 40 scan chains split by domain within 10%, full scan, clock gating, spare
groups for metal-only changes, one antenna pair per 80 clk_dsp cycles and one
audio word per 1,024 clk_aud cycles.

The one requirement that does not carry over is ``fmeq``'s 46% utilization at
the start of placement, which sized ``fmeq``'s outline and stays ``fmeq``'s.
The derivative's outline is set by the specification's die limit of
3,741,000 um2 at W = 1.3 H instead, and its floorplan check holds it to that
outline and to the 53.4% that the outline gives the same scan-inserted
netlist with taps (floorplan document, Compact-outline derivative).

Its level is ``fmeq_c``, and the top module is still ``fmeq``. The design
file designs/fmeq_c.json sets no define, so the package keeps two lanes and
40 scan chains, and the synthesized netlist is ``fmeq``'s byte for byte
(sha256 79e212ad, checked by ``make fmeq_c-check-synth-same``, which fails a
copy with one cell name changed). No equivalence run of the two netlists is
needed beside it, since they are the same file. The sign-off configuration is
signoff/fmeq_c.toml, which includes the specification's limits from
signoff/fmeq_c.limits.toml.

REVISION reads 0x0000_1200, as in ``fmeq``, since the variant code names a
function and software sees no difference between the two; the integration
notes say so.

