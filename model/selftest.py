"""Quick self-checks of the reference model."""

import math
import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fmeq_model as fm  # noqa: E402


CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def response_db(taps, frequencies, rate):
    taps = np.asarray(taps, dtype=float)
    n = np.arange(len(taps))
    gain = np.abs(np.exp(-2j * np.pi * np.outer(frequencies, n) / rate) @ taps) / taps.sum()
    return 20 * np.log10(np.maximum(gain, 1e-12))


# Tables

@check
def cordic_table():
    expected = tuple(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5) for i in range(14))
    assert fm.CORDIC_ANGLES == expected, f"{fm.CORDIC_ANGLES} != {expected}"


@check
def cordic_against_atan2():
    # Each of the 14 steps truncates q by up to 1 LSB and the vector ends about 1.65 r long,
    # so the angle error is bounded by about 14 / (1.65 r) rad plus the table rounding.
    rng = random.Random(5)
    for _ in range(20000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(1024, 32767)
        i = max(-32768, min(32767, round(radius * math.cos(angle))))
        q = max(-32768, min(32767, round(radius * math.sin(angle))))
        exact = math.atan2(q, i) / (2 * math.pi) * 65536
        error = (fm.cordic_phase(i, q) - exact + 32768) % 65536 - 32768
        bound = 4 + 14 / (1.65 * math.hypot(i, q)) * 65536 / (2 * math.pi)
        assert abs(error) <= bound, f"({i}, {q}): error {error:.1f} LSB, bound {bound:.1f}"
    for i, q in ((-32768, 0), (-32768, -32768), (32767, 32767), (0, -32768), (0, 0)):
        fm.cordic_phase(i, q)


@check
def sine_table():
    assert fm.SINE_QUARTER[0] == 0 and fm.SINE_QUARTER[128] == 32767
    for p in range(512):
        exact = 32767 * math.sin(2 * math.pi * p / 512)
        assert abs(fm.sine(p) - exact) <= 0.5 + 1e-9, p
        assert fm.sine(p + 256) == -fm.sine(p) or p % 256 == 0, p


@check
def lfsr_maximal_length():
    identity = [1 << bit for bit in range(32)]
    period = (1 << 32) - 1
    assert fm.lfsr_jump(period) == identity, "M^(2^32-1) is not the identity"
    for factor in (3, 5, 17, 257, 65537):
        assert fm.lfsr_jump(period // factor) != identity, f"period divides (2^32-1)/{factor}"


@check
def lfsr_parallel_streams():
    serial, final = fm.lfsr_run(fm.LFSR_SEED, 5000)
    parallel = fm.lfsr_states(fm.LFSR_SEED, 5000, streams=37)
    assert [int(v) for v in parallel] == serial
    assert fm.lfsr_advance(fm.LFSR_SEED, 5000) == final


# Filters

@check
def mpx_filter_response():
    taps = fm.default_mpx_coefficients()
    assert len(taps) == 64 and sum(taps) == 32768
    assert all(-32768 <= t <= 32767 for t in taps)
    passband = response_db(taps, np.linspace(0, 60e3, 61), fm.PAIR_RATE)
    stopband = response_db(taps, np.linspace(117.2e3, fm.PAIR_RATE / 2, 300), fm.PAIR_RATE)
    assert np.abs(passband).max() < 0.1, f"passband ripple {np.abs(passband).max():.3f} dB"
    assert stopband.max() < -60, f"stopband {stopband.max():.1f} dB"


@check
def stereo_filter_response():
    taps = fm.STEREO_COEFFICIENTS
    assert len(taps) == 64 and sum(taps) == 32768, f"{len(taps)} taps, DC sum {sum(taps)}"
    corner = response_db(taps, [15e3], fm.MPX_RATE)[0]
    stop = response_db(taps, [23e3], fm.MPX_RATE)[0]
    assert -4.0 < corner < -2.0, f"{corner:.2f} dB at 15 kHz"
    assert stop < -45.0, f"{stop:.1f} dB at 23 kHz"


@check
def converter_filter_response():
    words = fm.default_converter_coefficients()
    assert len(words) == 256
    table = np.array(words).reshape(32, 8)
    assert (table.sum(axis=1) == 32768).all(), "phase DC gain is not 1.0"
    prototype = table.T.reshape(-1)
    rate = fm.STEREO_RATE * 32
    passband = response_db(prototype, np.linspace(0, 15e3, 31), rate)
    images = response_db(prototype, np.linspace(fm.STEREO_RATE - 15e3, rate / 2, 400), rate)
    assert np.abs(passband).max() < 0.5, f"passband {np.abs(passband).max():.2f} dB"
    assert images.max() < -50, f"image rejection {images.max():.1f} dB"


# Equalizer

def reference_frame(state, pair, shift, r2, adapt, leak, lanes):
    """Scalar equalizer frame written directly from the arithmetic rules."""
    weights, history, lfsr, error = state
    for antenna in range(2):
        history[antenna].insert(0, pair[antenna])
    total_i = 0
    total_q = 0
    for lane in range(lanes):
        lane_i = 0
        lane_q = 0
        for c in range(64):
            antenna, k = divmod(c, 32)
            d = 32 * lane + k
            mask = (1 << (16 + shift)) - 1
            state_value = lfsr[lane]
            dither_i = state_value & mask
            dither_q = (((state_value << 16) | (state_value >> 16)) & 0xFFFF_FFFF) & mask
            lfsr[lane] = fm.lfsr_step(state_value)
            w_i, w_q = weights[lane][32 * antenna + k]
            if adapt:
                x_i, x_q = history[antenna][1 + d] if 1 + d < len(history[antenna]) else (0, 0)
                e_i, e_q = error
                q_i = e_i * x_i + e_q * x_q + ((w_i << shift) >> 4 if leak else 0) + dither_i
                q_q = e_q * x_i - e_i * x_q + ((w_q << shift) >> 4 if leak else 0) + dither_q
                w_i = fm.sat(w_i - (q_i >> (16 + shift)), 16)
                w_q = fm.sat(w_q - (q_q >> (16 + shift)), 16)
                weights[lane][32 * antenna + k] = (w_i, w_q)
            x_i, x_q = history[antenna][d] if d < len(history[antenna]) else (0, 0)
            lane_i += w_i * x_i - w_q * x_q
            lane_q += w_i * x_q + w_q * x_i
        total_i += lane_i
        total_q += lane_q
    y_i = fm.sat(fm.rnd(total_i, 14), 16)
    y_q = fm.sat(fm.rnd(total_q, 14), 16)
    dm = ((y_i * y_i + y_q * y_q) >> 15) - r2
    state[3] = (fm.sat(fm.rnd(y_i * dm, 15), 16), fm.sat(fm.rnd(y_q * dm, 15), 16))
    return y_i, y_q, dm


@check
def equalizer_against_scalar_reference():
    rng = random.Random(9)
    for lanes, shift, leak, spike_tap in ((1, 6, True, 0x00), (2, 3, False, 0x25), (3, 9, True, 0x9F)):
        model = fm.Equalizer(lanes)
        model.restart(spike_tap)
        weights = [[unpack for unpack in (fm.unpack_complex(model.read_weight(lane, word)) for word in range(64))]
                   for lane in range(lanes)]
        for lane in range(lanes):
            for word in rng.sample(range(64), 6):
                value = rng.getrandbits(32)
                model.write_weight(lane, word, value)
                weights[lane][word] = fm.unpack_complex(value)
        state = [weights, [[], []], [fm.LFSR_SEED ^ lane for lane in range(lanes)], (0, 0)]
        for n in range(150):
            pair = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2)]
            adapt = n % 17 != 5
            expected = reference_frame(state, pair, shift, 1000, adapt, leak, lanes)
            got = model.frame(pair[0][0], pair[0][1], pair[1][0], pair[1][1], shift, 1000, adapt, leak)
            assert got == expected, f"lanes {lanes} frame {n}: {got} != {expected}"
            assert model.error == state[3]
        for lane in range(lanes):
            for word in range(64):
                assert fm.unpack_complex(model.read_weight(lane, word)) == state[0][lane][word]


@check
def equalizer_spike_passes_antenna_a():
    model = fm.Equalizer(2)
    rng = random.Random(3)
    for _ in range(200):
        pair = [rng.randint(-32768, 32767) for _ in range(4)]
        y_i, y_q, _ = model.frame(*pair, mu_shift=8, r2=0x2000, adapt=0, leak=1)
        assert (y_i, y_q) == (pair[0], pair[1])


@check
def spike_tap_selection():
    model = fm.Equalizer(2)
    model.restart(0x40 | 0x20 | 7)
    assert model.read_weight(1, 32 + 7) == fm.SPIKE_WEIGHT
    assert sum(model.read_weight(lane, word) != 0 for lane in range(2) for word in range(256)) == 1
    model.restart(0x80)
    assert all(model.read_weight(lane, word) == 0 for lane in range(2) for word in range(256))


@check
def accumulator_widths_cannot_overflow():
    product = max(abs(a * b - c * d) for a in (-32768, 32767) for b in (-32768, 32767)
                  for c in (-32768, 32767) for d in (-32768, 32767))
    assert 64 * product < 1 << 37, "lane sum exceeds 38 bits"
    assert 3 * 64 * product < 1 << 39, "cross-lane sum exceeds 40 bits"


@check
def batch_engine_is_bit_exact():
    import convergence
    stimulus = convergence.study_stimulus(-6.0)
    pairs = stimulus.pairs(600)
    shifts = (6, 9, 12)
    leaks = (True, False, True)
    batch = convergence.FixedBatch(shifts, leaks, 8231, spike_delay=16)
    output = np.concatenate([batch.block(pairs[:256]), batch.block(pairs[256:])], axis=1)
    for run, (shift, leak) in enumerate(zip(shifts, leaks)):
        model = fm.Equalizer(2)
        model.restart(0x10)
        for n, pair in enumerate(pairs.tolist()):
            y_i, y_q, _ = model.frame(*pair, mu_shift=shift, r2=8231, adapt=1, leak=leak)
            assert complex(y_i, y_q) == output[run, n], f"run {run} frame {n}"
        weights = batch.integer_weights()[run]
        assert np.array_equal(weights[0], model.weight_i) and np.array_equal(weights[1], model.weight_q)


# Blanker and decimator

@check
def blanker_windows():
    blanker = fm.Blanker()
    steps = [100 * (n % 5) for n in range(60)]
    steps[20] += 9000
    steps[25] -= 9000
    steps[40] += 9000
    output = [blanker.sample(step, True, 0x2000) for step in steps]
    assert output[:8] == [0] * 8
    assert blanker.spikes == 2, f"{blanker.spikes} windows"
    for j in range(1, 8):
        expected = steps[17] + (((steps[25] - steps[17]) * j) >> 3)
        assert output[17 + j + 8] == expected
    assert output[25 + 8] == steps[25], "spike inside the hold-off was blanked"
    assert output[40 + 8] != steps[40]
    plain = fm.Blanker()
    assert [plain.sample(step, False, 0x2000) for step in steps][8:] == steps[:-8]


@check
def decimator_response():
    taps = fm.default_mpx_coefficients()
    decimator = fm.Decimator(taps)
    out = [decimator.sample(1000) for _ in range(200)]
    assert out[:3] == [None] * 3 and out[3] is not None
    assert [v for v in out if v is not None][-1] == 4000
    decimator = fm.Decimator(taps)
    impulse = [decimator.sample(8192 if n == 0 else 0) for n in range(64)]
    words = [v for v in impulse if v is not None]
    assert words == [fm.sat(fm.rnd(taps[4 * j + 3] * 8192, 13), 18) for j in range(16)]


# Complete chain

@check
def chain_is_deterministic_and_accurate():
    stimulus = fm.Stimulus(seed=4)
    pairs = stimulus.pairs(3000)
    runs = []
    for _ in range(2):
        model = fm.Model()
        model.write_register("CONTROL", 0x0C | fm.CONTROL_RESTART)
        runs.append(model.run(pairs))
    assert runs[0] == runs[1]
    mpx = np.array(runs[0][0], dtype=float)
    taps = np.array(fm.default_mpx_coefficients(), dtype=float) / 32768
    ideal = np.convolve(np.concatenate([np.zeros(8), stimulus.phase_step(3000)]), taps)[:3000]
    ideal = 4 * ideal[3::4]
    error = mpx[40:] - ideal[40:len(mpx)]
    snr = 10 * np.log10((ideal[40:len(mpx)] ** 2).sum() / (error ** 2).sum())
    assert snr > 60, f"MPX SNR {snr:.1f} dB"


@check
def stereo_decoder_locks_and_separates():
    stimulus = fm.Stimulus(seed=6, left=((1000.0, 0.9),), right=())
    model = fm.Model()
    model.write_register("CONTROL", 0x0C)
    _, stereo = model.run(stimulus.pairs(48000))
    assert model.read_register("STATUS") == 3, "pilot not locked"
    words = np.array(stereo[-1200:], dtype=float)
    left = np.std(words[:, 0])
    right = np.std(words[:, 1])
    separation = 20 * np.log10(left / max(right, 1.0))
    assert separation > 25, f"separation {separation:.1f} dB"


@check
def resampler_ratio_and_gain():
    words = [(100000, -50000)] * 600
    out = fm.resample(words)
    assert abs(len(out) - (600 - 7) * 48000 / 58593.75) < 2
    assert all(abs(left - 100000) <= 2 and abs(right + 50000) <= 2 for left, right in out[10:])


# Host view

@check
def registers_and_memories():
    model = fm.Model()
    for name, (offset, value) in fm.REGISTERS.items():
        if name not in ("STATUS", "GAINS"):
            assert model.read_register(offset) == value, name

    model.write_register("MU", 0x14F)
    assert model.read_register("MU") == 0x4F
    model.write_register("LEVEL", 5)
    assert model.read_register("LEVEL") == 0
    assert model.read_register(0xFC) == 0
    for word in (0, 31, 63, 64, 255):
        model.host_write_weight(1, word, 0x1234_0000 + word)
        assert model.host_read_weight(1, word) == 0x1234_0000 + word
    try:
        model.host_write_weight(2, 0, 1)
    except ValueError:
        pass
    else:
        raise AssertionError("lane 2 accepted at LANES = 2")
    model.write_register("CONTROL", 0x0F | fm.CONTROL_RESTART | (0x21 << 8))
    assert model.read_register("CONTROL") == 0x210F
    assert model.host_read_weight(0, 33) == fm.SPIKE_WEIGHT
    assert model.host_read_weight(1, 64) == 0
    assert model.read_register("MU") == 0x4F


@check
def revision_by_release():
    model = fm.Model()
    model.write_register("REVISION", 0xFFFF_FFFF)
    model.write_register(0x40, 0x0000_EDFF)
    assert model.read_register(0x40) == 0x0000_1200
    model.reset()
    assert model.read_register("REVISION") == 0x0000_1200
    assert fm.Model(release="1.1").read_register(0x40) == 0
    try:
        fm.Model(release="1.0")
    except ValueError:
        pass
    else:
        raise AssertionError("release 1.0 accepted")


@check
def three_lane_derivative():
    model = fm.Model(lanes=3)
    model.write_register("REVISION", 0xFFFF_FFFF)
    assert model.read_register(0x40) == 0x0100_1200
    model.reset()
    assert model.read_register("REVISION") == 0x0100_1200
    assert fm.Model(lanes=2).read_register("REVISION") == 0x0000_1200
    for word in (0, 31, 63, 64, 255):
        model.host_write_weight(2, word, 0x5678_0000 + word)
        assert model.host_read_weight(2, word) == 0x5678_0000 + word
    try:
        model.host_write_weight(3, 0, 1)
    except ValueError:
        pass
    else:
        raise AssertionError("lane 3 accepted at LANES = 3")

    # Spike on lane 2, antenna B, k = 31, which is delay 95
    model.write_register("CONTROL", 0x0F | fm.CONTROL_RESTART | (0xBF << 8))
    assert model.host_read_weight(2, 63) == fm.SPIKE_WEIGHT
    assert model.host_read_weight(0, 0) == 0
    assert model.equalizer.weights().shape == (2, 96)
    assert model.equalizer.lfsr[2] == fm.LFSR_SEED ^ 2


@check
def stimulus_level_and_seed():
    first = fm.Stimulus(seed=2, level_dbfs=-18.0, snr_db=30.0).pairs(4000)
    second = fm.Stimulus(seed=2, level_dbfs=-18.0, snr_db=30.0).pairs(4000)
    assert np.array_equal(first, second)
    magnitude = np.sqrt((first[:, 0] ** 2 + first[:, 1] ** 2).mean()) / 32768
    assert abs(20 * np.log10(magnitude) + 18.0) < 0.3


def converter_gap(kp, ki, target_lead):
    """Silent flags of 560 words: a stream at the nominal rate with a gap of 200 words from word 240."""
    loop = fm.ConverterLoop(kp, ki, target_lead)
    phase = 0
    written = 0
    silent = []
    for n in range(560):
        if not 240 <= n < 440:
            phase += fm.NOMINAL_RATIO
            written += phase >> 24
            phase &= 0xFF_FFFF
        silent.append(loop.word(written))
    return silent


@check
def converter_gap_goes_silent():
    # Every legal KP, KI and TARGET_LEAD ends a gap of 200 words in silence
    late = []
    for kp in range(16):
        for ki in range(16):
            for target_lead in range(16):
                silent = converter_gap(kp, ki, target_lead)
                if not all(silent[380:440]):
                    late.append((kp, ki, target_lead, sum(silent[380:440])))
    assert not late, f"{len(late)} settings send audio late in a gap, first {late[:4]}"

    # Stable settings, CONTROL's reset value first, run without a silent word
    # before the gap and from 40 words after it
    for control in (0x08C6, 0x0D64, 0x08C2, 0x0A83, 0x0F44):
        silent = converter_gap(control & 0xF, (control >> 4) & 0xF, (control >> 8) & 0xF)
        assert not any(silent[200:240]) and not any(silent[480:]), f"CONTROL {control:#06x} underruns"


# Runner

def corrupt(name):
    """Break one table on purpose, to show that the checks can fail."""
    if name == "cordic":
        angles = list(fm.CORDIC_ANGLES)
        angles[3] += 1
        fm.CORDIC_ANGLES = tuple(angles)
    elif name == "lfsr":
        fm.LFSR_FEEDBACK ^= 0x10
    elif name == "floor":
        fm.RATIO_FLOOR = 0
    elif name == "stereo":
        fm.STEREO_COEFFICIENTS = fm.STEREO_COEFFICIENTS[:31] + (4000,) + fm.STEREO_COEFFICIENTS[32:]
    elif name:
        raise SystemExit(f"unknown FMEQ_SELFTEST_CORRUPT value {name!r}")


def main():
    corrupt(os.environ.get("FMEQ_SELFTEST_CORRUPT", ""))
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            detail = str(error) or type(error).__name__
            print(f"FAIL {function.__name__}: {detail}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
