"""Bit-exact reference model of fmeq."""

from dataclasses import dataclass, field
import math

import numpy as np


# Word helpers

def wrap(value, bits):
    """Two's complement wrap of an integer to a signed word of the given width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sat(value, bits):
    """sat_N: clamp to the range of a signed N-bit word."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def rnd(value, shift):
    """rnd(v, s) = (v + 2^(s-1)) >>> s."""
    return (value + (1 << (shift - 1))) >> shift


def to_signed16(word):
    return ((word & 0xFFFF) ^ 0x8000) - 0x8000


def pack_complex(i, q):
    """Pack I (31:16) and Q (15:0) into one 32-bit word."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_complex(word):
    return to_signed16(word >> 16), to_signed16(word)


# Constants

LANES = 2
TAPS_PER_ANTENNA = 32
FRAME_CYCLES = 80
PAIR_RATE = 937_500.0
MPX_RATE = PAIR_RATE / 4
STEREO_RATE = MPX_RATE / 4

LFSR_SEED = 0x9E3779B9
LFSR_FEEDBACK = 0x80200003
SPIKE_WEIGHT = 0x4000_0000

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_WIDTH = 20

BLANK_DELAY = 8

PILOT_FREQUENCY_RESET = 348_178_682
DEEMPHASIS_GAIN = 9476

STEREO_HALF = (
    5, 7, 6, 1, -10, -26, -44, -58,
    -61, -47, -10, 49, 120, 190, 238, 240,
    181, 51, -140, -365, -580, -726, -743, -581,
    -208, 376, 1135, 2002, 2882, 3667, 4258, 4575,
)
STEREO_COEFFICIENTS = STEREO_HALF + STEREO_HALF[::-1]

NOMINAL_RATIO = 0x0138_8000
RATIO_FLOOR = 0x0027_1000
RATIO_CEILING = 0xFFFF_FFFF
CONVERTER_PHASES = 32
CONVERTER_TAPS = 8


# Register map

REGISTERS = {
    "ID": (0x00, 0x464D_4551),
    "CONTROL": (0x04, 0x0000_100F),
    "MU": (0x08, 0x48),
    "R2": (0x0C, 0x2000),
    "BLANK_THRESHOLD": (0x10, 0x2000),
    "PILOT_FREQUENCY": (0x14, PILOT_FREQUENCY_RESET),
    "PILOT_GAIN": (0x18, 0x19),
    "MUTE_GAIN": (0x1C, 0x7FFF),
    "BLEND_GAIN": (0x20, 0x0400),
    "STATUS": (0x24, 0),
    "DROP_COUNT": (0x28, 0),
    "SPIKE_COUNT": (0x2C, 0),
    "LEVEL": (0x30, 0),
    "MULTIPATH": (0x34, 0),
    "ERROR": (0x38, 0),
    "GAINS": (0x3C, 0),
    "REVISION": (0x40, 0x0000_1200),
}
REGISTER_NAMES = {offset: name for name, (offset, _) in REGISTERS.items()}

WRITE_MASKS = {
    "CONTROL": 0xFF1F,
    "MU": 0xFF,
    "R2": 0xFFFF,
    "BLANK_THRESHOLD": 0xFFFF,
    "PILOT_FREQUENCY": 0xFFFF_FFFF,
    "PILOT_GAIN": 0xFF,
    "MUTE_GAIN": 0xFFFF,
    "BLEND_GAIN": 0xFFFF,
}

# Releases whose register maps the model follows, and the registers each one added
RELEASES = ("1.1", "1.2")
RELEASE = "1.2"
ADDED_IN = {"REVISION": "1.2"}

# Variant code in REVISION 27:24, by lane count
VARIANTS = {2: 0, 3: 1}

CONTROL_ADAPT = 1 << 0
CONTROL_LEAK = 1 << 1
CONTROL_BLANK = 1 << 2
CONTROL_STEREO = 1 << 3
CONTROL_RESTART = 1 << 4


# Dither generator

def lfsr_step(state):
    """One step of the 32-bit Galois LFSR (feedback 0x80200003)."""
    if state & 1:
        return (state >> 1) ^ LFSR_FEEDBACK
    return state >> 1


def lfsr_run(state, steps):
    """Return the states before each of the next steps, and the state after them."""
    states = []
    append = states.append
    for _ in range(steps):
        append(state)
        state = (state >> 1) ^ LFSR_FEEDBACK if state & 1 else state >> 1
    return states, state


def _gf2_apply(columns, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= columns[bit]
        state >>= 1
        bit += 1
    return result


_JUMPS = {}


def lfsr_jump(steps):
    """Columns of the GF(2) matrix that advances the LFSR by the given number of steps."""
    if steps not in _JUMPS:
        result = [1 << bit for bit in range(32)]
        power = [lfsr_step(1 << bit) for bit in range(32)]
        remaining = steps
        while remaining:
            if remaining & 1:
                result = [_gf2_apply(power, column) for column in result]
            power = [_gf2_apply(power, column) for column in power]
            remaining >>= 1
        _JUMPS[steps] = result
    return _JUMPS[steps]


def lfsr_advance(state, steps):
    return _gf2_apply(lfsr_jump(steps), state)


def lfsr_states(state, steps, streams=256):
    """States before each of the next steps as a uint64 array, computed in parallel streams."""
    length = -(-steps // streams)
    jump = lfsr_jump(length)
    starts = []
    for _ in range(streams):
        starts.append(state)
        state = _gf2_apply(jump, state)
    current = np.array(starts, dtype=np.uint64)
    table = np.empty((streams, length), dtype=np.uint64)
    feedback = np.uint64(LFSR_FEEDBACK)
    one = np.uint64(1)
    for j in range(length):
        table[:, j] = current
        current = (current >> one) ^ (feedback * (current & one))
    return table.reshape(-1)[:steps]


# Equalizer

class Equalizer:
    """LANES x 64 complex taps with exact CMA update and dithered rounding."""

    def __init__(self, lanes=LANES):
        if not 1 <= lanes <= 3:
            raise ValueError("lanes must be 1 to 3")
        self.lanes = lanes
        self.span = TAPS_PER_ANTENNA * lanes
        self.restart(0)

    def restart(self, spike_tap):
        """Initialization sweep: histories zero, weights zero or spike, LFSRs seeded, e(-1) = 0."""
        span = self.span
        self.weight_i = np.zeros((2, span), dtype=np.int64)
        self.weight_q = np.zeros((2, span), dtype=np.int64)
        self.spare = [[0] * 256 for _ in range(self.lanes)]

        lane = (spike_tap >> 6) & 3
        antenna = (spike_tap >> 5) & 1
        k = spike_tap & 31
        if lane < self.lanes:
            self.weight_i[antenna, TAPS_PER_ANTENNA * lane + k] = SPIKE_WEIGHT >> 16

        self.current_i = np.zeros((2, span), dtype=np.int64)
        self.current_q = np.zeros((2, span), dtype=np.int64)
        self.lfsr = [LFSR_SEED ^ lane for lane in range(self.lanes)]
        self.error = (0, 0)
        self.pairs = 0

    # Host weight port

    def _tap(self, lane, word):
        antenna, k = divmod(word, TAPS_PER_ANTENNA)
        return antenna, TAPS_PER_ANTENNA * lane + k

    def write_weight(self, lane, word, value):
        self._check(lane, word)
        if word < 2 * TAPS_PER_ANTENNA:
            antenna, delay = self._tap(lane, word)
            i, q = unpack_complex(value)
            self.weight_i[antenna, delay] = i
            self.weight_q[antenna, delay] = q
        else:
            self.spare[lane][word] = value & 0xFFFF_FFFF

    def read_weight(self, lane, word):
        self._check(lane, word)
        if word < 2 * TAPS_PER_ANTENNA:
            antenna, delay = self._tap(lane, word)
            return pack_complex(int(self.weight_i[antenna, delay]), int(self.weight_q[antenna, delay]))
        return self.spare[lane][word]

    def _check(self, lane, word):
        if not 0 <= lane < self.lanes:
            raise ValueError(f"lane {lane} is not built (LANES = {self.lanes})")
        if not 0 <= word < 256:
            raise ValueError(f"weight word {word} out of range")

    def weights(self):
        """Datapath weights as complex128, shape (2 antennas, 32 LANES delays)."""
        return self.weight_i + 1j * self.weight_q

    # Frame

    def _dither(self, shift):
        states = []
        for lane in range(self.lanes):
            run, self.lfsr[lane] = lfsr_run(self.lfsr[lane], 2 * TAPS_PER_ANTENNA)
            states.append(run)

        # Pass cycle c = 32 a + k of lane l serves antenna a, delay 32 l + k
        state = np.array(states, dtype=np.int64).reshape(self.lanes, 2, TAPS_PER_ANTENNA)
        state = state.transpose(1, 0, 2).reshape(2, self.span)

        # mask = 2^(16 + s) - 1
        mask = (1 << (16 + shift)) - 1
        rotated = ((state << 16) | (state >> 16)) & 0xFFFF_FFFF
        return state & mask, rotated & mask

    def frame(self, a_i, a_q, b_i, b_q, mu_shift, r2, adapt, leak, leak_shift=4):
        """Process one accepted pair. Returns (yI, yQ, dm)."""
        previous_i = self.current_i
        previous_q = self.current_q
        current_i = np.empty_like(previous_i)
        current_q = np.empty_like(previous_q)
        current_i[:, 1:] = previous_i[:, :-1]
        current_q[:, 1:] = previous_q[:, :-1]
        current_i[0, 0] = a_i
        current_i[1, 0] = b_i
        current_q[0, 0] = a_q
        current_q[1, 0] = b_q
        self.current_i = current_i
        self.current_q = current_q

        s = mu_shift
        dither_i, dither_q = self._dither(s)

        if adapt:
            e_i, e_q = self.error
            wi = self.weight_i
            wq = self.weight_q

            # pI = eI*xI + eQ*xQ, pQ = eQ*xI - eI*xQ
            q_i = e_i * previous_i + e_q * previous_q
            q_q = e_q * previous_i - e_i * previous_q

            # qI = pI + (leak ? ((wI << s) >>> lk) : 0) + DI
            if leak:
                q_i = q_i + ((wi << s) >> leak_shift)
                q_q = q_q + ((wq << s) >> leak_shift)
            q_i = q_i + dither_i
            q_q = q_q + dither_q

            # w'I = sat_16(wI - (qI >>> (16 + s)))
            self.weight_i = np.clip(wi - (q_i >> (16 + s)), -32768, 32767)
            self.weight_q = np.clip(wq - (q_q >> (16 + s)), -32768, 32767)

        wi = self.weight_i
        wq = self.weight_q

        # w' * x(n-d), Q3.29
        product_i = wi * current_i - wq * current_q
        product_q = wi * current_q + wq * current_i

        # Lane sums in 38 bits, cross-lane sum in 40 bits
        lane_i = product_i.reshape(2, self.lanes, TAPS_PER_ANTENNA).sum(axis=(0, 2))
        lane_q = product_q.reshape(2, self.lanes, TAPS_PER_ANTENNA).sum(axis=(0, 2))
        sum_i = 0
        sum_q = 0
        for lane in range(self.lanes):
            sum_i = wrap(sum_i + wrap(int(lane_i[lane]), 38), 40)
            sum_q = wrap(sum_q + wrap(int(lane_q[lane]), 38), 40)

        # yI = sat_16(rnd(sumI, 14))
        y_i = sat(rnd(sum_i, 14), 16)
        y_q = sat(rnd(sum_q, 14), 16)

        # m = (yI*yI + yQ*yQ) >>> 15, dm = m - R2
        m = (y_i * y_i + y_q * y_q) >> 15
        dm = wrap(m - r2, 18)

        # eI = sat_16(rnd(yI * dm, 15))
        self.error = (sat(rnd(y_i * dm, 15), 16), sat(rnd(y_q * dm, 15), 16))
        self.pairs += 1
        return y_i, y_q, dm


# FM discriminator

def cordic_phase(y_i, y_q):
    """Vectoring CORDIC phase of (yI, yQ), 2^16 per turn."""
    x = y_i
    q = y_q
    z = 0
    if x < 0:
        x = -x
        q = -q
        z = 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if q >= 0:
            x, q, z = x + (q >> i), q - (x >> i), z + angle
        else:
            x, q, z = x - (q >> i), q + (x >> i), z - angle
        x = wrap(x, CORDIC_WIDTH)
        q = wrap(q, CORDIC_WIDTH)
    return z & 0xFFFF


class Discriminator:
    def __init__(self):
        self.restart()

    def restart(self):
        self.phase = 0

    def sample(self, y_i, y_q):
        """Return the phase step f(n) as a signed 16-bit word."""
        z = cordic_phase(y_i, y_q)

        # f(n) = z(n) - z(n-1) mod 2^16
        step = to_signed16(z - self.phase)
        self.phase = z
        return step


# Spike blanker

class Blanker:
    def __init__(self):
        self.restart()

    def restart(self):
        self.count = 0
        self.samples = {}
        self.windows = []
        self.spikes = 0

    def _f(self, n):
        return self.samples.get(n, 0)

    def sample(self, step, enable, threshold):
        """Take f(n), return the delayed output g(n - 8)."""
        n = self.count
        self.count += 1
        self.samples[n] = step
        self.samples.pop(n - 32, None)

        # h(n) = f(n) - f(n-1)
        h = step - self._f(n - 1)
        recent = self.windows and n - self.windows[-1] < BLANK_DELAY + 1
        if enable and abs(h) > threshold and not recent:
            self.windows.append(n)
            self.spikes = min(self.spikes + 1, 0xFFFF)
        if len(self.windows) > 4:
            del self.windows[0]

        m = n - BLANK_DELAY
        if m < 0:
            return 0
        for start in self.windows:
            j = m - (start - 3)
            if 1 <= j <= 7:
                # g(n0-3+j) = f(n0-3) + (((f(n0+5) - f(n0-3)) * j) >>> 3)
                left = self._f(start - 3)
                right = self._f(start + 5)
                return left + (((right - left) * j) >> 3)
        return self._f(m)


# MPX decimator

class Decimator:
    def __init__(self, coefficients):
        self.coefficients = np.array([to_signed16(c) for c in coefficients[:64]], dtype=np.int64)
        self.restart()

    def restart(self):
        self.history = np.zeros(64, dtype=np.int64)
        self.count = 0

    def sample(self, value):
        """Take one blanked sample, return the MPX word or None."""
        history = self.history
        history[1:] = history[:-1]
        history[0] = value
        self.count += 1
        if self.count % 4:
            return None

        # acc = sum c_k * g(4j + 3 - k), mpx = sat_18(rnd(acc, 13))
        acc = int(np.dot(self.coefficients, history))
        return sat(rnd(acc, 13), 18)


# Multipath and level indicator

class Indicator:
    def __init__(self):
        self.restart()

    def restart(self):
        self.level_average = 0
        self.multipath_average = 0

    def update(self, level, modulus_error):
        # LA = LA + (((v << 8) - LA) >>> 8)
        self.level_average = wrap(self.level_average + (((level << 8) - self.level_average) >> 8), 27)

        # MA = MA + (((u << 8) - MA) >>> 8)
        self.multipath_average = wrap(
            self.multipath_average + (((modulus_error << 8) - self.multipath_average) >> 8), 25)

    @property
    def level(self):
        return (self.level_average >> 10) & 0xFFFF

    @property
    def multipath(self):
        return (self.multipath_average >> 8) & 0xFFFF

    def mute(self, mute_gain):
        return min(32767, (self.level * mute_gain) >> 10)

    def blend(self, blend_gain):
        return max(0, 32767 - ((self.multipath * blend_gain) >> 10))


# Pilot loop and stereo decoder

SINE_QUARTER = tuple(math.floor(32767 * math.sin(2 * math.pi * k / 512) + 0.5) for k in range(129))


def sine(p):
    """SIN(p) for a 9-bit phase p."""
    p &= 511
    if p <= 128:
        return SINE_QUARTER[p]
    if p < 256:
        return SINE_QUARTER[256 - p]
    if p <= 384:
        return -SINE_QUARTER[p - 256]
    return -SINE_QUARTER[512 - p]


class StereoDecoder:
    def __init__(self):
        self.filter = np.array(STEREO_COEFFICIENTS, dtype=np.int64)
        self.restart()

    def restart(self):
        self.frequency = PILOT_FREQUENCY_RESET
        self.phase = 0
        self.pilot_level = 0
        self.sum_history = np.zeros(64, dtype=np.int64)
        self.difference_history = np.zeros(64, dtype=np.int64)
        self.count = 0
        self.left = 0
        self.right = 0

    @property
    def lock(self):
        # lock = (LK >>> 4) > 256
        return (self.pilot_level >> 4) > 256

    def sample(self, mpx, kp, ki, stereo_enable, blend, mute):
        """Take one MPX word, return (EL, ER) after every fourth word, else None."""
        phase = self.phase

        # p = phi[31:23], S = SIN(p), C = SIN(p + 128), S2 = SIN(phi[30:22])
        p = phase >> 23
        s = sine(p)
        c = sine(p + 128)
        s2 = sine(phase >> 22)

        # pd = (mpx * C) >>> 15, iq = (mpx * S) >>> 15
        pd = (mpx * c) >> 15
        iq = (mpx * s) >> 15

        # F = F + (pd >>> KI), phi = phi + F + (pd << KP)
        self.frequency = (self.frequency + (pd >> ki)) & 0xFFFF_FFFF
        self.phase = (phase + self.frequency + (pd << kp)) & 0xFFFF_FFFF

        # LK = LK + (((iq << 4) - LK) >>> 8)
        self.pilot_level = wrap(self.pilot_level + (((iq << 4) - self.pilot_level) >> 8), 24)

        # sum = sat_18(mpx - ((2 * (LK >>> 4) * S) >>> 15))
        total = sat(mpx - ((2 * (self.pilot_level >> 4) * s) >> 15), 18)

        # diff = sat_18((mpx * S2) >>> 14)
        difference = sat((mpx * s2) >> 14, 18)

        self.sum_history[1:] = self.sum_history[:-1]
        self.sum_history[0] = total
        self.difference_history[1:] = self.difference_history[:-1]
        self.difference_history[0] = difference
        self.count += 1
        if self.count % 4:
            return None

        # s = sat_24(rnd(sum h_k * sum(4i + 3 - k), 7))
        s_out = sat(rnd(int(np.dot(self.filter, self.sum_history)), 7), 24)
        t_out = sat(rnd(int(np.dot(self.filter, self.difference_history)), 7), 24)

        # t' = (stereo_enable and lock) ? (t * blend) >>> 15 : 0
        t_blend = (t_out * blend) >> 15 if stereo_enable and self.lock else 0

        # L = sat_24(s + t'), R = sat_24(s - t'), then soft mute
        left = (sat(s_out + t_blend, 24) * mute) >> 15
        right = (sat(s_out - t_blend, 24) * mute) >> 15

        # EL = EL + (((L - EL) * 9476) >>> 15)
        self.left = self.left + (((left - self.left) * DEEMPHASIS_GAIN) >> 15)
        self.right = self.right + (((right - self.right) * DEEMPHASIS_GAIN) >> 15)
        return self.left, self.right


# Complete clk_dsp chain

@dataclass
class PairResult:
    """Everything one accepted pair produced."""
    y: tuple
    dm: int
    error: tuple
    frequency: int
    blanked: int
    mpx: list = field(default_factory=list)
    stereo: list = field(default_factory=list)


class Model:
    """The clk_dsp side of fmeq, one accepted pair per push_pair call.

    Register writes, weight and coefficient writes and restarts made between
    two push_pair calls apply to everything the second call computes. The
    host sees the register map of the given release ("1.1" or "1.2"), and
    REVISION carries the variant code of the lane count.
    """

    def __init__(self, lanes=LANES, decimator_coefficients=None, release=RELEASE):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.release = release
        self.absent = {name for name, added in ADDED_IN.items()
                       if RELEASES.index(added) > RELEASES.index(release)}
        self.lanes = lanes
        self.variant = VARIANTS.get(lanes, 0)
        if decimator_coefficients is None:
            decimator_coefficients = default_mpx_coefficients()
        self.decimator_memory = [c & 0xFFFF_FFFF for c in decimator_coefficients] + \
            [0] * (256 - len(decimator_coefficients))
        self.equalizer = Equalizer(lanes)
        self.discriminator = Discriminator()
        self.blanker = Blanker()
        self.decimator = Decimator(self.decimator_memory)
        self.indicator = Indicator()
        self.stereo = StereoDecoder()
        self.reset()

    # Reset and restart

    def reset(self):
        """rst_dsp_n: registers to reset values, counters cleared, then the sweep."""
        self.registers = {name: value for name, (_, value) in REGISTERS.items()}
        self.drop_count = 0
        self.restart()
        self.blanker.spikes = 0

    def restart(self):
        """Initialization sweep, as after a write of 1 to CONTROL.restart."""
        self.equalizer.restart(self.spike_tap)
        self.discriminator.restart()
        spikes = self.blanker.spikes
        self.blanker.restart()
        self.blanker.spikes = spikes
        self.decimator.restart()
        self.indicator.restart()
        self.stereo.restart()

    # Registers

    @property
    def control(self):
        return self.registers["CONTROL"]

    @property
    def spike_tap(self):
        return (self.control >> 8) & 0xFF

    def write_register(self, name, value):
        """Host write by name or byte offset. Read-only and undefined offsets are ignored."""
        if isinstance(name, int):
            name = REGISTER_NAMES.get(name)
        if name not in WRITE_MASKS:
            return
        value &= WRITE_MASKS[name]
        if name == "PILOT_FREQUENCY":
            self.stereo.frequency = value
            return
        if name == "CONTROL":
            self.registers[name] = value & ~CONTROL_RESTART
            if value & CONTROL_RESTART:
                self.restart()
            return
        self.registers[name] = value

    def read_register(self, name):
        """Host read by name or byte offset. Undefined offsets, and registers that
        the release does not have, read zero."""
        if isinstance(name, int):
            name = REGISTER_NAMES.get(name)
        if name is None or name in self.absent:
            return 0
        if name == "STATUS":
            return 1 | (int(self.stereo.lock) << 1)
        if name == "DROP_COUNT":
            return self.drop_count
        if name == "SPIKE_COUNT":
            return self.blanker.spikes
        if name == "LEVEL":
            return self.indicator.level
        if name == "MULTIPATH":
            return self.indicator.multipath
        if name == "ERROR":
            e_i, e_q = self.equalizer.error
            return pack_complex(e_i, e_q)
        if name == "GAINS":
            return (self.blend << 16) | self.mute
        if name == "PILOT_FREQUENCY":
            return self.stereo.frequency
        if name == "REVISION":
            return self.registers[name] | self.variant << 24
        return self.registers[name]

    @property
    def mute(self):
        return self.indicator.mute(self.registers["MUTE_GAIN"])

    @property
    def blend(self):
        return self.indicator.blend(self.registers["BLEND_GAIN"])

    # Memories

    def host_write_weight(self, lane, word, value):
        self.equalizer.write_weight(lane, word, value)

    def host_read_weight(self, lane, word):
        return self.equalizer.read_weight(lane, word)

    def host_write_coefficient(self, word, value):
        """Decimator coefficient word, effective from the next MPX word."""
        self.decimator_memory[word] = value & 0xFFFF_FFFF
        if word < 64:
            self.decimator.coefficients[word] = to_signed16(value)

    def host_read_coefficient(self, word):
        return self.decimator_memory[word]

    # Data path

    def drop_pair(self):
        """Count a pair that arrived sooner than 80 cycles after the last accepted one."""
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    def push_pair(self, a_i, a_q, b_i, b_q):
        """Process one accepted pair of signed 16-bit samples."""
        registers = self.registers
        control = registers["CONTROL"]
        y_i, y_q, dm = self.equalizer.frame(
            a_i, a_q, b_i, b_q,
            mu_shift=registers["MU"] & 0xF,
            leak_shift=(registers["MU"] >> 4) & 0xF,
            r2=registers["R2"],
            adapt=control & CONTROL_ADAPT,
            leak=control & CONTROL_LEAK,
        )

        # v = |A_I| + |A_Q| + |B_I| + |B_Q|, u = min(|dm|, 65535)
        level = abs(a_i) + abs(a_q) + abs(b_i) + abs(b_q)
        self.indicator.update(level, min(abs(dm), 65535))

        step = self.discriminator.sample(y_i, y_q)
        blanked = self.blanker.sample(step, control & CONTROL_BLANK, registers["BLANK_THRESHOLD"])
        result = PairResult((y_i, y_q), dm, self.equalizer.error, step, blanked)

        mpx = self.decimator.sample(blanked)
        if mpx is not None:
            result.mpx.append(mpx)
            gain = registers["PILOT_GAIN"]
            words = self.stereo.sample(
                mpx, kp=gain & 0xF, ki=(gain >> 4) & 0xF,
                stereo_enable=control & CONTROL_STEREO,
                blend=self.blend, mute=self.mute)
            if words is not None:
                result.stereo.append(words)
        return result

    def run(self, pairs):
        """Push an (N, 4) sequence of pairs. Returns (mpx words, stereo words)."""
        mpx = []
        stereo = []
        for a_i, a_q, b_i, b_q in np.asarray(pairs, dtype=np.int64).tolist():
            result = self.push_pair(a_i, a_q, b_i, b_q)
            mpx.extend(result.mpx)
            stereo.extend(result.stereo)
        return mpx, stereo


# Default coefficient sets

def _kaiser_lowpass(taps, cutoff, beta):
    """Kaiser-window low-pass, cutoff in cycles per sample."""
    n = np.arange(taps) - (taps - 1) / 2
    return 2 * cutoff * np.sinc(2 * cutoff * n) * np.kaiser(taps, beta)


def _quantize(values, total):
    """Round to integers that sum exactly to total, adjusting the largest taps."""
    scaled = np.asarray(values, dtype=float) * (total / np.sum(values))
    words = np.floor(scaled + 0.5).astype(np.int64)
    residue = total - int(words.sum())
    order = np.argsort(-np.abs(scaled))
    step = 1 if residue > 0 else -1
    for index in order[:abs(residue)]:
        words[index] += step
    return [int(w) for w in words]


def default_mpx_coefficients():
    """64-tap MPX decimation low-pass, Q1.15, DC gain 1.0 (pass 60 kHz, stop 117 kHz)."""
    cutoff = 88_000.0 / PAIR_RATE
    prototype = _kaiser_lowpass(64, cutoff, 6.0)
    return _quantize(prototype, 32768)


def default_converter_coefficients():
    """32-phase x 8-tap interpolator, h[p][t] at word 8 p + t, unity DC gain per phase."""
    taps = CONVERTER_PHASES * CONVERTER_TAPS
    cutoff = 0.5 / CONVERTER_PHASES
    prototype = _kaiser_lowpass(taps, cutoff, 6.0)
    words = []
    for p in range(CONVERTER_PHASES):
        phase = prototype[p::CONVERTER_PHASES]
        words.extend(_quantize(phase, 32768))
    return words


# Ideal sample-rate converter

def resample(words, coefficients=None, count=None, position=7 << 24, ratio=NOMINAL_RATIO):
    """Polyphase resampling of stereo words at a fixed ratio (Q8.24), no ratio loop.

    words is a sequence of (left, right) stereo words. position is the Q.24 read
    position of the first output, and each output advances it by ratio. Samples
    before 0 are zero. Returns a list of (left, right) 24-bit words.
    """
    if coefficients is None:
        coefficients = default_converter_coefficients()
    table = np.array([to_signed16(c) for c in coefficients[:CONVERTER_PHASES * CONVERTER_TAPS]],
                     dtype=np.int64).reshape(CONVERTER_PHASES, CONVERTER_TAPS)
    samples = np.asarray(words, dtype=np.int64).reshape(-1, 2)
    if count is None:
        count = max(0, ((len(samples) << 24) - position) // ratio)
    padded = np.vstack([np.zeros((CONVERTER_TAPS, 2), dtype=np.int64), samples])

    output = []
    for _ in range(count):
        r = position >> 24
        if r >= len(samples):
            break

        # p = f[23:19]
        p = (position >> 19) & (CONVERTER_PHASES - 1)

        # out = sat_24(rnd(sum h[p][t] * x(r - t), 15))
        window = padded[r + CONVERTER_TAPS - np.arange(CONVERTER_TAPS)]
        acc = table[p] @ window
        output.append((sat(rnd(int(acc[0]), 15), 24), sat(rnd(int(acc[1]), 15), 24)))
        position += ratio
    return output


# Converter ratio loop

class ConverterLoop:
    """Lead loop and underrun rule of the converter, one call per output word.

    Positions are Q.24 sample counts. The caller gives the number of samples
    written when each word's lead is taken, and gets back whether the word is
    silent. Words of the interpolator itself are left to resample().
    """

    def __init__(self, kp=6, ki=12, target_lead=8, start_position=7):
        self.kp = kp
        self.ki = ki
        self.target_lead = target_lead
        self.integral = 0
        self.ratio = NOMINAL_RATIO
        self.floored = False
        self.position = start_position << 24
        self.running = False
        self.lead = 0

    def update(self, lead):
        """One loop update from the lead: I, then rho."""
        # err = lead - TARGET_LEAD, clamped to -256 .. 255
        error = max(-256, min(255, lead - self.target_lead))

        # I = I + (err << (24 - KI)), 32-bit saturation. While rho sits on the
        # floor, a negative error leaves I as it is.
        if not (self.floored and error < 0):
            self.integral = sat(self.integral + (error << (24 - self.ki)), 32)

        # rho = 0x0138_8000 + I + (err << (24 - KP)), held to the floor and ceiling
        rho = NOMINAL_RATIO + self.integral + (error << (24 - self.kp))
        self.floored = rho < RATIO_FLOOR
        self.ratio = max(RATIO_FLOOR, min(RATIO_CEILING, rho))
        return self.ratio

    def word(self, written, alive=True):
        """One output word with written samples in the ring; True for a silent word."""
        fraction = self.position & 0xFF_FFFF
        self.lead = written - 1 - (self.position >> 24)

        # A lost source holds r 7 samples past the write position
        if not alive:
            self.running = False
            self.position = ((written + 7) << 24) | fraction
            return True

        # Underrun: silent word, I frozen
        if self.running and self.lead < 0:
            self.running = False
            return True

        # Start again at TARGET_LEAD
        if not self.running:
            if self.lead < self.target_lead:
                return True
            self.position = ((written - 1 - self.target_lead) << 24) | fraction
            self.lead = self.target_lead
            self.running = True

        self.position += self.update(self.lead)
        return False


# Stimulus

def r2_for_level(level_dbfs):
    """R2 register value for a constant-modulus input at the given RMS level."""
    return min(0xFFFF, int(round(32768 * 10 ** (level_dbfs / 10))))


@dataclass
class Path:
    """One propagation path: delay in microseconds, linear amplitude, phase in degrees."""
    delay_us: float = 0.0
    amplitude: float = 1.0
    phase_deg: float = 0.0


class Stimulus:
    """FM stereo composite on two antennas behind two-path channels, as Q1.15 pairs.

    Audio tones are (frequency in Hz, amplitude) with amplitude 1.0 at 90 % of
    the deviation. The pilot is a fraction of the deviation, and the 38 kHz
    subcarrier is phase-locked to it (sin at 2 omega_p). level_dbfs is the RMS
    magnitude of each antenna's signal, 0 dBFS being a magnitude of 1.0.
    """

    PILOT = 19_000.0

    def __init__(self, seed=1, left=((1000.0, 0.5),), right=((2500.0, 0.5),), pilot=0.1,
                 rds=0.0, deviation=75_000.0, level_dbfs=-6.0,
                 channel_a=(Path(),), channel_b=(Path(),), snr_db=None,
                 spikes_per_second=0.0, spike_dbfs=0.0, rate=PAIR_RATE):
        self.seed = seed
        self.deviation = deviation
        self.level_dbfs = level_dbfs
        self.channels = (tuple(channel_a), tuple(channel_b))
        self.snr_db = snr_db
        self.spikes_per_second = spikes_per_second
        self.spike_dbfs = spike_dbfs
        self.rate = rate
        self.components = self._composite(left, right, pilot, rds)

    def _composite(self, left, right, pilot, rds):
        # Components (amplitude, frequency, phase) of sum a cos(2 pi f t + phase)
        components = []
        for frequency, amplitude in left:
            components.append((0.45 * amplitude, frequency, 0.0))
        for frequency, amplitude in right:
            components.append((0.45 * amplitude, frequency, 0.0))

        # (L - R) / 2 sin(2 omega_p t) as cosines at 2 f_p +- f
        carrier = 2 * self.PILOT
        for sign, tones in ((1, left), (-1, right)):
            for frequency, amplitude in tones:
                half = sign * 0.45 * amplitude / 2
                components.append((half, carrier + frequency, -math.pi / 2))
                components.append((half, carrier - frequency, -math.pi / 2))

        components.append((pilot, self.PILOT, -math.pi / 2))

        # RDS-like carrier, 57 kHz double sideband at 1187.5 Hz
        if rds:
            for offset in (1187.5, -1187.5):
                components.append((rds / 2, 3 * self.PILOT + offset, -math.pi / 2))
        return components

    def composite(self, count, start=0):
        """Clean MPX composite m(t), peak about 1.0 at full deviation."""
        t = (start + np.arange(count)) / self.rate
        signal = np.zeros(count)
        for amplitude, frequency, phase in self.components:
            signal += amplitude * np.cos(2 * np.pi * frequency * t + phase)
        return signal

    def phase(self, t):
        """Transmitted FM phase in radians at times t (seconds)."""
        theta = np.zeros_like(t)
        for amplitude, frequency, phase in self.components:
            omega = 2 * np.pi * frequency
            theta += amplitude * (np.sin(omega * t + phase) - math.sin(phase)) / omega
        return 2 * np.pi * self.deviation * theta

    def phase_step(self, count, start=0):
        """Ideal discriminator output of the direct path, LSB of 2^16 per turn."""
        t = (start + np.arange(-1, count)) / self.rate
        return np.diff(self.phase(t)) * 65536 / (2 * np.pi)

    def complex_baseband(self, count, start=0):
        """Float complex baseband of both antennas, shape (2, count), before quantizing."""
        t = (start + np.arange(count)) / self.rate
        scale = 10 ** (self.level_dbfs / 20)
        rng = np.random.default_rng([self.seed, start])
        antennas = []
        for paths in self.channels:
            norm = math.sqrt(sum(path.amplitude ** 2 for path in paths))
            signal = np.zeros(count, dtype=complex)
            for path in paths:
                gain = path.amplitude / norm * np.exp(1j * math.radians(path.phase_deg))
                signal += gain * np.exp(1j * self.phase(t - path.delay_us * 1e-6))
            signal *= scale
            if self.snr_db is not None:
                sigma = scale * 10 ** (-self.snr_db / 20) / math.sqrt(2)
                signal += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
            antennas.append(signal)

        # Ignition spikes, a few decaying samples on both antennas
        if self.spikes_per_second:
            height = 10 ** (self.spike_dbfs / 20)
            hits = np.flatnonzero(rng.random(count) < self.spikes_per_second / self.rate)
            for hit in hits:
                for antenna in antennas:
                    angle = rng.uniform(0, 2 * np.pi)
                    for j, decay in enumerate((1.0, -0.6, 0.3)):
                        if hit + j < count:
                            antenna[hit + j] += height * decay * np.exp(1j * angle)
        return np.array(antennas)

    def pairs(self, count, start=0):
        """Quantized input pairs, int64 array (count, 4) of A_I, A_Q, B_I, B_Q."""
        baseband = self.complex_baseband(count, start)
        words = np.empty((count, 4), dtype=np.int64)
        for antenna in range(2):
            for part, values in enumerate((baseband[antenna].real, baseband[antenna].imag)):
                words[:, 2 * antenna + part] = np.clip(np.floor(values * 32768 + 0.5), -32768, 32767)
        return words
