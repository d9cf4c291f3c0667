"""Convergence and leakage study of the dithered CMA equalizer."""

import argparse
import math
import multiprocessing
import os
import sys
import textwrap
import time

# One BLAS thread per worker, the study runs its own processes
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fmeq_model as fm  # noqa: E402


HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = (-6.0, -18.0)
MU_SHIFTS = tuple(range(0, 13))
STUDY_SHIFTS = tuple(range(6, 13))
SPIKE_DELAY = 16
LEAK_SHIFT = 4
WINDOW = 4096
BLOCK = 512
CONVERGENCE_PAIRS = 1 << 18
TARGET_SNR_DB = 25.0
TARGET_MS = 20.0
LEAKAGE_PAIRS = 1 << 22
LEAKAGE_CHECKPOINT = 1 << 18
LEAKAGE_REFERENCE = 1 << 19
LEAKAGE_MU_SHIFTS = (6, 8)
LEAKAGE_BAND_HZ = (200_000.0, fm.PAIR_RATE / 2)
HOUR_UPDATES = int(3600 * fm.PAIR_RATE)


def study_stimulus(level_dbfs, seed=11):
    channel_a = (fm.Path(0.0, 1.0, 0.0), fm.Path(40.0, 0.5, 45.0))
    channel_b = (fm.Path(0.0, 1.0, 100.0), fm.Path(40.0, 0.5, -80.0))
    return fm.Stimulus(seed=seed, left=((1000.0, 0.5),), right=((2500.0, 0.5),), rds=0.04,
                       level_dbfs=level_dbfs, channel_a=channel_a, channel_b=channel_b)


# Dither for a block of frames

def lane_dither(lfsr, lanes, frames):
    """LFSR states in tap order, shape (frames, 2, 32 lanes). Advances lfsr in place."""
    span = fm.TAPS_PER_ANTENNA * lanes
    steps = frames * 2 * fm.TAPS_PER_ANTENNA
    per_lane = []
    for lane in range(lanes):
        per_lane.append(fm.lfsr_states(lfsr[lane], steps).astype(np.int64))
        lfsr[lane] = fm.lfsr_advance(lfsr[lane], steps)
    states = np.stack(per_lane).reshape(lanes, frames, 2, fm.TAPS_PER_ANTENNA)
    return states.transpose(1, 2, 0, 3).reshape(frames, 2, span)


# Fixed-point engine, several settings side by side

class FixedBatch:
    """The equalizer frame of fmeq_model, vectorized over runs that share one input.

    Integers are carried in complex128. Every value stays below 2^53, and the
    shifts are exact power-of-two scalings followed by floor, so the results
    are bit-exact (selftest compares them with fmeq_model).
    """

    def __init__(self, mu_shifts, leaks, r2, spike_delay=0, lanes=fm.LANES):
        self.runs = len(mu_shifts)
        self.lanes = lanes
        self.span = fm.TAPS_PER_ANTENNA * lanes
        shift = np.array(mu_shifts, dtype=np.int64)
        self.scale = (2.0 ** -(16 + shift))[:, None]
        self.mask = ((np.int64(1) << (16 + shift)) - 1)[:, None, None]
        self.leak_factor = np.where(np.array(leaks, dtype=bool), 2.0 ** (shift - LEAK_SHIFT), 0.0)[:, None]
        self.r2 = np.broadcast_to(np.asarray(r2, dtype=float), (self.runs,)).copy()
        self.weights = np.zeros((self.runs, 2 * self.span), dtype=complex)
        self.weights[:, spike_delay] = fm.SPIKE_WEIGHT >> 16
        self.error = np.zeros(self.runs, dtype=complex)
        self.lfsr = [fm.LFSR_SEED ^ lane for lane in range(lanes)]
        self.older = np.zeros((2, self.span + 1), dtype=complex)

    def block(self, pairs):
        """Run a block of pairs; returns y as complex (runs, frames) in LSB."""
        frames = len(pairs)
        span = self.span
        runs = self.runs
        states = lane_dither(self.lfsr, self.lanes, frames).reshape(1, frames, -1)
        rotated = ((states << 16) | (states >> 16)) & 0xFFFF_FFFF
        dither = (states & self.mask) + 1j * (rotated & self.mask)

        # Samples newest first, so every window is a slice
        samples = np.empty((2, frames + span + 1), dtype=complex)
        samples[0, :frames] = pairs[::-1, 0] + 1j * pairs[::-1, 1]
        samples[1, :frames] = pairs[::-1, 2] + 1j * pairs[::-1, 3]
        samples[:, frames:] = self.older

        output = np.empty((runs, frames), dtype=complex)
        weights = self.weights
        error = self.error
        r2 = self.r2
        scale = self.scale
        leak_factor = self.leak_factor
        step = np.empty_like(weights)
        scratch = np.empty_like(weights)
        step_real = step.view(float)
        weights_real = weights.view(float)
        previous = np.conj(samples[:, frames:frames + span].reshape(-1))

        for index in range(frames):
            offset = frames - 1 - index
            current = samples[:, offset:offset + span].reshape(-1)

            # q = e * conj(x(n-1-d)) + leak + D
            np.multiply(error[:, None], previous, out=step)
            np.multiply(weights, leak_factor, out=scratch)
            np.floor(scratch.view(float), out=scratch.view(float))
            step += scratch
            step += dither[:, index]

            # w' = sat_16(w - (q >>> (16 + s)))
            np.multiply(step, scale, out=step)
            np.floor(step_real, out=step_real)
            weights -= step
            np.minimum(weights_real, 32767.0, out=weights_real)
            np.maximum(weights_real, -32768.0, out=weights_real)

            # y = sat_16(rnd(sum w' x(n-d), 14))
            y = (weights @ current).view(float).reshape(runs, 2)
            y = np.floor((y + 8192.0) * (1 / 16384))
            np.minimum(y, 32767.0, out=y)
            np.maximum(y, -32768.0, out=y)

            # dm = (|y|^2 >>> 15) - R2, e = sat_16(rnd(y dm, 15))
            dm = np.floor((y * y).sum(axis=1) * (1 / 32768)) - r2
            e = np.floor((y * dm[:, None] + 16384.0) * (1 / 32768))
            np.minimum(e, 32767.0, out=e)
            np.maximum(e, -32768.0, out=e)
            error = e.view(complex).reshape(runs)
            output[:, index] = y.view(complex).reshape(runs)
            previous = np.conj(current)

        self.weights = weights
        self.error = error
        self.older = samples[:, :span + 1].copy()
        return output

    def integer_weights(self):
        """Weights as int64 (runs, 2 parts, 2 antennas, span)."""
        parts = np.stack((self.weights.real, self.weights.imag), axis=1)
        return parts.astype(np.int64).reshape(self.runs, 2, 2, self.span)

    def complex_weights(self):
        return self.weights.reshape(self.runs, 2, self.span)


# Floating-point CMA of the same structure

class FloatBatch:
    def __init__(self, mu_shifts, leaks, r2, spike_delay=0, lanes=fm.LANES):
        self.runs = len(mu_shifts)
        self.span = fm.TAPS_PER_ANTENNA * lanes
        self.mu = 2.0 ** -np.array(mu_shifts, dtype=float)[:, None, None]
        self.leak = np.where(np.array(leaks, dtype=bool), 2.0 ** -(16 + LEAK_SHIFT), 0.0)[:, None, None]
        self.r2 = np.broadcast_to(np.asarray(r2, dtype=float) / 32768, (self.runs,)).copy()
        self.weights = np.zeros((self.runs, 2, self.span), dtype=complex)
        self.weights[:, 0, spike_delay] = 1.0
        self.error = np.zeros(self.runs, dtype=complex)
        self.history = np.zeros((2, self.span + 1), dtype=complex)

    def block(self, pairs):
        samples = (pairs[:, 0::2] + 1j * pairs[:, 1::2]) / 32768
        frames = len(pairs)
        output = np.empty((self.runs, frames), dtype=complex)
        history = self.history
        weights = self.weights
        error = self.error
        for index in range(frames):
            history[:, 1:] = history[:, :-1]
            history[:, 0] = samples[index]
            previous = np.conj(history[:, 1:])
            weights = weights - self.mu * error[:, None, None] * previous - self.leak * weights
            y = np.einsum("rad,ad->r", weights, history[:, :-1])
            error = y * (np.abs(y) ** 2 - self.r2)
            output[:, index] = y * 32768
        self.weights = weights
        self.error = error
        return output


# Measures

def mpx_lowpass():
    taps = np.array(fm.default_mpx_coefficients(), dtype=float)
    return taps / taps.sum()


def phase_steps(y):
    step = np.angle(y[..., 1:] * np.conj(y[..., :-1])) * 65536 / (2 * np.pi)
    return np.concatenate([np.zeros(y.shape[:-1] + (1,)), step], axis=-1)


def window_snr(y, reference, delay=0):
    """MPX-band SNR of the discriminated output against the clean phase step, per window."""
    lowpass = mpx_lowpass()
    delayed = np.concatenate((np.zeros(delay), reference))[:len(reference)]
    wanted = np.convolve(delayed, lowpass)[:len(reference)]
    result = []
    for run in y:
        got = np.convolve(phase_steps(run), lowpass)[:len(reference)]
        noise = got - wanted
        windows = len(reference) // WINDOW
        power = (wanted[:windows * WINDOW].reshape(windows, WINDOW) ** 2).sum(axis=1)
        error = (noise[:windows * WINDOW].reshape(windows, WINDOW) ** 2).sum(axis=1)
        result.append(10 * np.log10(power / np.maximum(error, 1e-30)))
    return np.array(result)


# Convergence runs

def convergence_task(arguments):
    level, kind, spike_delay, shifts_studied, pairs_total = arguments
    stimulus = study_stimulus(level)
    r2 = fm.r2_for_level(level)
    shifts = [s for s in shifts_studied for _ in (0, 1)]
    leaks = [leak for _ in shifts_studied for leak in (True, False)]
    engine = (FixedBatch if kind == "fixed" else FloatBatch)(shifts, leaks, r2, spike_delay)

    outputs = []
    with np.errstate(all="ignore"):
        for start in range(0, pairs_total, BLOCK):
            outputs.append(engine.block(stimulus.pairs(BLOCK, start)))
        y = np.concatenate(outputs, axis=1)
        reference = stimulus.phase_step(pairs_total)
        snr = np.nan_to_num(window_snr(y, reference, spike_delay), nan=-99.0)

        if kind == "fixed":
            peak = np.abs(engine.integer_weights()).reshape(len(shifts), -1).max(axis=1)
        else:
            scaled = np.nan_to_num(engine.weights * 16384, nan=1e9)
            peak = np.maximum(np.abs(scaled.real), np.abs(scaled.imag)).reshape(len(shifts), -1).max(axis=1)

        # Antenna A alone for comparison
        direct = stimulus.pairs(pairs_total)
        plain = window_snr((direct[:, 0] + 1j * direct[:, 1])[None, :], reference)[0]
    return {
        "key": (level, kind, spike_delay), "r2": r2, "shifts": shifts, "leaks": leaks,
        "snr": snr, "peak": peak, "plain": float(plain[-4:].mean()),
    }


def reach_ms(snr):
    """End of the first window from which the SNR stays at or above the target, in ms."""
    good = snr >= TARGET_SNR_DB
    for index in range(len(snr)):
        if good[index:].all():
            return (index + 1) * WINDOW / fm.PAIR_RATE * 1e3
    return None


def summarize(results, level, spike_delay):
    fixed = results[(level, "fixed", spike_delay)]
    floating = results.get((level, "float", spike_delay))
    window_ms = WINDOW / fm.PAIR_RATE * 1e3
    rows = []
    for index, (shift, leak) in enumerate(zip(fixed["shifts"], fixed["leaks"])):
        series = fixed["snr"][index]
        reached = reach_ms(series)
        float_reached = reach_ms(floating["snr"][index]) if floating else None
        kept_pace = floating is None or (
            reached is not None and (float_reached is None or reached <= float_reached + window_ms + 1e-9))
        rows.append({
            "shift": shift, "leak": leak,
            "final": float(series[-4:].mean()),
            "float": float(floating["snr"][index][-4:].mean()) if floating else None,
            "at_target": float(series[int(TARGET_MS * 1e-3 * fm.PAIR_RATE) // WINDOW]),
            "reach_ms": reached, "float_reach_ms": float_reached,
            "peak": int(fixed["peak"][index]),
            "usable": reached is not None and reached <= TARGET_MS and kept_pace
            and fixed["peak"][index] < 32767,
        })
    return rows


def usable_shifts(rows, leak, shifts=STUDY_SHIFTS):
    return [row["shift"] for row in rows if row["leak"] == leak and row["usable"] and row["shift"] in shifts]


def shift_range(chosen):
    if not chosen:
        return "none"
    if chosen != list(range(min(chosen), max(chosen) + 1)):
        return ", ".join(str(s) for s in chosen)
    return f"{min(chosen)} to {max(chosen)}" if len(chosen) > 1 else str(chosen[0])


# Leakage runs

def out_of_band_rms(weights):
    """Weight response over the empty part of the band, as an RMS per tap in weight LSB."""
    span = weights.shape[-1]
    frequencies = np.fft.fftfreq(1024) * fm.PAIR_RATE
    low, high = LEAKAGE_BAND_HZ
    mask = (np.abs(frequencies) >= low) & (np.abs(frequencies) <= high)
    response = np.fft.fft(weights, 1024, axis=-1)[..., mask]
    return np.sqrt((np.abs(response) ** 2).mean(axis=(-1, -2)) / span)


def leakage_task(arguments):
    leak, pairs_total = arguments
    level = -6.0
    stimulus = study_stimulus(level, seed=23)
    engine = FixedBatch(LEAKAGE_MU_SHIFTS, [leak] * len(LEAKAGE_MU_SHIFTS), fm.r2_for_level(level), SPIKE_DELAY)
    checkpoints = []
    reference = None
    for start in range(0, pairs_total, BLOCK):
        engine.block(stimulus.pairs(BLOCK, start))
        done = start + BLOCK
        if done % LEAKAGE_CHECKPOINT:
            continue
        weights = engine.complex_weights()
        if done == LEAKAGE_REFERENCE:
            reference = weights.copy()
        drift = out_of_band_rms(weights - reference) if reference is not None else None
        peak = np.abs(engine.integer_weights()).reshape(len(LEAKAGE_MU_SHIFTS), -1).max(axis=1)
        checkpoints.append({"updates": done, "drift": drift, "band": out_of_band_rms(weights), "peak": peak})
    return {"leak": leak, "checkpoints": checkpoints}


def drift_fit(result, index):
    """Least-squares c in drift = c sqrt(updates - reference)."""
    points = [(c["updates"] - LEAKAGE_REFERENCE, c["drift"][index]) for c in result["checkpoints"]
              if c["drift"] is not None and c["updates"] > LEAKAGE_REFERENCE]
    x = np.sqrt([p[0] for p in points])
    y = np.array([p[1] for p in points])
    return float((x @ y) / (x @ x))


def stationary_drift(result, index):
    drifts = [c["drift"][index] for c in result["checkpoints"] if c["drift"] is not None]
    return float(np.mean(drifts[len(drifts) // 2:]))


# Reports

def format_ms(value):
    return "-" if value is None else f"{value:.1f}"


def write_text(path, results, leakage, pairs_total, leakage_total):
    window_ms = WINDOW / fm.PAIR_RATE * 1e3
    lines = [
        "fmeq CMA convergence study, written by model/convergence.py",
        "",
        f"pairs per run        {pairs_total} ({pairs_total / fm.PAIR_RATE * 1e3:.1f} ms)",
        f"SNR window           {WINDOW} pairs ({window_ms:.2f} ms), MPX band against the clean phase step",
        "channel              direct path 1.0 plus echo 0.5 at 40 us on both antennas",
        "                     antenna A: direct 0 deg, echo 45 deg; antenna B: direct 100 deg, echo -80 deg",
        "stimulus             L 1 kHz, R 2.5 kHz, pilot 10 %, 57 kHz carrier 4 %, 75 kHz deviation, no noise",
        "diverged runs        show an SNR of -99 dB",
        f"start                spike 1.0 at antenna A delay {SPIKE_DELAY} (CONTROL.spike_tap "
        f"0x{SPIKE_DELAY:02X}) unless stated",
        f"usable               fixed-point SNR at or above {TARGET_SNR_DB:.0f} dB from {TARGET_MS:.0f} ms "
        "to the end, reached no more than one window after float, no weight at the limit",
        "",
    ]
    for level, spike_delay in [(level, SPIKE_DELAY) for level in LEVELS] + [(-6.0, 0)]:
        if (level, "fixed", spike_delay) not in results:
            continue
        rows = summarize(results, level, spike_delay)
        fixed = results[(level, "fixed", spike_delay)]
        lines.append(f"level {level:+.0f} dBFS, R2 {fixed['r2']}, spike at delay {spike_delay}, "
                     f"antenna A alone {fixed['plain']:.1f} dB")
        lines.append("  MU  leak  snr_at_20ms  final_snr  float_final  reach_25dB_ms  float_reach_ms  "
                     "peak_weight  usable")
        for row in rows:
            float_final = "-" if row["float"] is None else f"{row['float']:.1f}"
            lines.append(f"  {row['shift']:2d}  {'on ' if row['leak'] else 'off'}  {row['at_target']:11.1f}  "
                         f"{row['final']:9.1f}  {float_final:>11}  {format_ms(row['reach_ms']):>13}  "
                         f"{format_ms(row['float_reach_ms']):>14}  {row['peak']:11d}  "
                         f"{'yes' if row['usable'] else 'no'}")
        lines.append("")

    lines.append("SNR per window in dB")
    for key in sorted(results):
        result = results[key]
        level, kind, spike_delay = key
        for index, (shift, leak) in enumerate(zip(result["shifts"], result["leaks"])):
            series = " ".join(f"{v:.0f}" for v in result["snr"][index])
            lines.append(f"  {level:+.0f} {kind:5s} spike {spike_delay:2d} MU {shift:2d} "
                         f"leak {'on ' if leak else 'off'}: {series}")
    lines.append("")

    lines += [
        f"leakage study at -6 dBFS, same channel, {leakage_total} updates per run",
        f"  {leakage_total / fm.PAIR_RATE:.2f} s of operation, {leakage_total / HOUR_UPDATES * 100:.3f} % "
        f"of one hour ({HOUR_UPDATES} updates)",
        f"  band: weight response over {LEAKAGE_BAND_HZ[0] / 1e3:.0f} to {LEAKAGE_BAND_HZ[1] / 1e3:.0f} kHz "
        "as RMS per tap in weight LSB",
        f"  drift: the same measure of the change since update {LEAKAGE_REFERENCE}",
    ]
    for result in leakage:
        for index, shift in enumerate(LEAKAGE_MU_SHIFTS):
            lines.append(f"  leak {'on ' if result['leak'] else 'off'} MU {shift}")
            for point in result["checkpoints"]:
                drift = "-" if point["drift"] is None else f"{point['drift'][index]:.1f}"
                lines.append(f"    updates {point['updates']:8d}  band {point['band'][index]:8.1f}  "
                             f"drift {drift:>8}  peak_weight {int(point['peak'][index]):6d}")
    lines.append("")
    lines.append("leak off: drift fitted as c sqrt(updates - reference) and extrapolated to one hour")
    for result in leakage:
        for index, shift in enumerate(LEAKAGE_MU_SHIFTS):
            if result["leak"]:
                lines.append(f"  leak on  MU {shift}: stationary, mean drift over the second half "
                             f"{stationary_drift(result, index):.0f} LSB")
                continue
            c = drift_fit(result, index)
            lines.append(f"  leak off MU {shift}: c {c:.4f}, "
                         f"one hour {c * math.sqrt(HOUR_UPDATES - LEAKAGE_REFERENCE):.0f} LSB")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rst(path, results, leakage, pairs_total, leakage_total):
    window_ms = WINDOW / fm.PAIR_RATE * 1e3
    plain = results[(LEVELS[0], "fixed", SPIKE_DELAY)]["plain"]
    lines = [
        ".. Generated by model/convergence.py (make -C model convergence), do not edit.",
        "",
        "The figures below come from the convergence run (``make -C model convergence``), and "
        "the raw data are in ``model/convergence.txt``. Each run feeds "
        f"{pairs_total:,} pairs ({pairs_total / fm.PAIR_RATE * 1e3:.0f} ms) of an FM stereo signal "
        "through a direct path and a 40 us echo at half amplitude on both antennas, with R2 set "
        f"to the input power and the start spike at delay {SPIKE_DELAY} of antenna A "
        f"(spike_tap 0x{SPIKE_DELAY:02X}). The MPX SNR is measured against the clean phase step "
        f"over windows of {window_ms:.1f} ms, and antenna A alone gives {plain:.0f} dB. A step size "
        f"is usable when the fixed-point equalizer reaches {TARGET_SNR_DB:.0f} dB within "
        f"{TARGET_MS:.0f} ms and holds it to the end of the run, gets there no more than one "
        "window after a floating-point CMA of the same structure, and leaves no weight at the "
        "16-bit limit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Input level",
        "     - R2",
        "     - Usable MU, leak off",
        "     - Usable MU, leak on",
        "     - Final SNR over the usable range",
        "     - Usable MU within 0 to 12, leak off",
    ]
    for level in LEVELS:
        rows = summarize(results, level, SPIKE_DELAY)
        chosen = usable_shifts(rows, False)
        finals = [row["final"] for row in rows if not row["leak"] and row["shift"] in chosen]
        final_text = f"{min(finals):.0f} to {max(finals):.0f} dB" if finals else "-"
        lines += [
            f"   * - {level:+.0f} dBFS",
            f"     - {results[(level, 'fixed', SPIKE_DELAY)]['r2']}",
            f"     - {shift_range(chosen)}",
            f"     - {shift_range(usable_shifts(rows, True))}",
            f"     - {final_text}",
            f"     - {shift_range(usable_shifts(rows, False, MU_SHIFTS))}",
        ]
    lines.append("")

    studied = [(level, row) for level in LEVELS for row in summarize(results, level, SPIKE_DELAY)
               if row["shift"] in STUDY_SHIFTS]
    leak_peak = max(float(results[(level, "fixed", SPIKE_DELAY)]["snr"][index].max())
                    for level in LEVELS for index, leak in enumerate(results[(level, "fixed", SPIKE_DELAY)]["leaks"])
                    if leak and results[(level, "fixed", SPIKE_DELAY)]["shifts"][index] in STUDY_SHIFTS)
    leak_final = max(row["final"] for _, row in studied if row["leak"])
    both = [(level, row) for level, row in studied if row["float_reach_ms"] is not None]
    late = [(level, row) for level, row in both if row["reach_ms"] is None
            or row["reach_ms"] > row["float_reach_ms"] + window_ms + 1e-9]
    pace = (f"Where the floating-point CMA reached {TARGET_SNR_DB:.0f} dB ({len(both)} runs), the "
            f"fixed-point equalizer got there within one window in {len(both) - len(late)}")
    if late:
        pace += (". The other is " if len(late) == 1 else ". The others are ") + ", ".join(
            f"MU {row['shift']} at {level:+.0f} dBFS ({format_ms(row['reach_ms'])} ms against "
            f"{format_ms(row['float_reach_ms'])} ms)" for level, row in late)
    lines += [
        f"With leakage on (2^-{16 + LEAK_SHIFT} per update, the reset value), the best SNR seen in "
        f"any window is {leak_peak:.0f} dB, and at the end of the run the best step size reads "
        f"{leak_final:.0f} dB. " + pace + ".",
        "",
    ]

    edge = summarize(results, LEVELS[0], 0)
    edge_usable = usable_shifts(edge, False)
    edge_best = max(row["final"] for row in edge if not row["leak"])
    edge_leak = max(row["final"] for row in edge if row["leak"])
    lines += [
        f"With the start spike at delay 0 (spike_tap 0x00) and {LEVELS[0]:+.0f} dBFS, "
        f"the usable range without leakage is {shift_range(edge_usable)}, the best final SNR is "
        f"{edge_best:.0f} dB, and with leakage no step size ends above {edge_leak:.0f} dB.",
        "",
    ]

    off = next(r for r in leakage if not r["leak"])
    on = next(r for r in leakage if r["leak"])
    index = 0
    shift = LEAKAGE_MU_SHIFTS[index]
    remaining = math.sqrt(HOUR_UPDATES - LEAKAGE_REFERENCE)
    last_on = on["checkpoints"][-1]
    last_off = off["checkpoints"][-1]
    lines += [
        f"The leakage run uses MU {shift}, the largest step of the studied range, because the "
        "dithered rounding noise per update grows with the step. It simulates "
        f"{leakage_total:,} updates, which is {leakage_total / fm.PAIR_RATE:.2f} s at 937.5 ksps or "
        f"{leakage_total / HOUR_UPDATES * 100:.2f} % of an hour. The drift is the change of the "
        f"weight response over {LEAKAGE_BAND_HZ[0] / 1e3:.0f} to {LEAKAGE_BAND_HZ[1] / 1e3:.0f} kHz, "
        "where the signal has no energy, as an RMS per tap. Without leakage it grows as the square "
        "root of the number of updates, and the hour figure extrapolates that law. With leakage "
        f"it levels off, because the leakage time constant of 2^{16 + LEAK_SHIFT} updates "
        f"({2 ** (16 + LEAK_SHIFT) / fm.PAIR_RATE * 1e3:.0f} ms) is short against the run.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Leakage",
        "     - Empty-band response at the end",
        "     - Drift at the end",
        "     - Drift after one hour",
        "   * - on",
        f"     - {last_on['band'][index]:.0f} LSB",
        f"     - {last_on['drift'][index]:.0f} LSB",
        f"     - about {stationary_drift(on, index):.0f} LSB (stationary)",
        "   * - off",
        f"     - {last_off['band'][index]:.0f} LSB",
        f"     - {last_off['drift'][index]:.0f} LSB",
        f"     - about {drift_fit(off, index) * remaining:,.0f} LSB (extrapolated)",
        "",
    ]
    wrapped = [textwrap.fill(line, 92, break_on_hyphens=False) if len(line) > 92 and not line.startswith(" ")
               else line for line in lines]
    with open(path, "w") as handle:
        handle.write("\n".join(wrapped))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=CONVERGENCE_PAIRS)
    parser.add_argument("--leakage-pairs", type=int, default=LEAKAGE_PAIRS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output", default=HERE)
    arguments = parser.parse_args()

    tasks = [(level, kind, SPIKE_DELAY, MU_SHIFTS, arguments.pairs) for level in LEVELS for kind in ("fixed", "float")]
    tasks.append((-6.0, "fixed", 0, STUDY_SHIFTS, arguments.pairs))
    leakage_tasks = [(leak, arguments.leakage_pairs) for leak in (True, False)]

    started = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        leakage_pending = pool.map_async(leakage_task, leakage_tasks)
        convergence = pool.map(convergence_task, tasks)
        leakage = leakage_pending.get()
    results = {result["key"]: result for result in convergence}

    write_text(os.path.join(arguments.output, "convergence.txt"), results, leakage,
               arguments.pairs, arguments.leakage_pairs)
    write_rst(os.path.join(arguments.output, "convergence.rst"), results, leakage,
              arguments.pairs, arguments.leakage_pairs)
    print(f"convergence study done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
