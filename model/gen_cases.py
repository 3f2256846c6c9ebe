#!/usr/bin/env python3
"""Writes the testbench's cases into tests/cases/NAME/ from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mpt_model import Tracker, as_config, pack_bin, pack_coef, sample_to_word, unpack_coef  # noqa: E402

N = 256
REGISTERS = ("GUARD_FRAMES", "DWELL_FRAMES", "SNR_MIN", "PHASE", "SCALE", "RATE_SEL")


def phase_word(degrees):
    angle = np.radians(degrees)
    cos = int(round(32767 * np.cos(angle)))
    sin = int(round(32767 * np.sin(angle)))
    return ((sin & 0xFFFF) << 16) | (cos & 0xFFFF)


def registers(**values):
    params = {"GUARD_FRAMES": 3, "DWELL_FRAMES": 1, "SNR_MIN": 0x0100, "PHASE": 0x00007FFF, "SCALE": 0,
              "RATE_SEL": 0}
    params.update(values)
    return params


# coefficients

def prototype_coef(rng, n=N):
    """A 4N-tap windowed-sinc prototype, split into the four phases h0..h3.

    A little noise is added so that every coefficient bit toggles, and each position's
    taps sum to under 1.0 in magnitude, so full-scale samples seldom saturate."""
    t = np.arange(4 * n) - (4 * n - 1) / 2
    h = np.sinc(t / n) * np.hanning(4 * n)
    taps = h.reshape(4, n)[::-1]
    taps = taps / np.abs(taps).sum(axis=0).max() * 0.93 * 32767
    taps = np.round(taps + rng.integers(-96, 97, taps.shape)).astype(int)
    return pack_coef(*taps)


def single_tap_coef(rng, n=N, spread=0):
    h0 = [32767] * n
    rest = [list(rng.integers(-spread, spread + 1, n)) if spread else [0] * n for _ in range(3)]
    return pack_coef(h0, *rest)


# bin tables

def random_bins(rng, params, coef, samples, zero_share=0.3):
    """Random weights (some 0, some full 16-bit), and floors set from a first model run so that
    about half the bins pass and the SNR stays well inside 16 bits."""
    weight = rng.integers(1, 1 << 16, N)
    weight = np.where(rng.random(N) < 0.5, weight >> 8, weight)
    weight = np.where(rng.random(N) < zero_share, 0, weight)

    trial = Tracker(N).run(params, coef, [pack_bin(1, 0)] * N, samples)
    _, _, power = trial.idle_bank()
    snr_min = max(as_config(params).snr_min, 1)
    floor = np.array(power, dtype=float) / snr_min * np.exp(rng.uniform(-1.5, 1.5, N))
    floor = np.clip(np.round(floor), 0, 65535).astype(int)
    return [pack_bin(int(w), int(f)) for w, f in zip(weight, floor)]


def with_bins(rng, params, coef, samples):
    return params, coef, random_bins(rng, params, coef, samples), samples


# samples

def clip8(values):
    return np.clip(np.round(values), -128, 127).astype(int)


def tones(length, components, start=0):
    """Sum of complex tones, components = [(bin, amplitude, phase in radians)]."""
    index = np.arange(start, start + length)
    total = np.zeros(length, dtype=complex)
    for position, amplitude, phase in components:
        total += amplitude * np.exp(1j * (2 * np.pi * position * index / N + phase))
    return total


def to_samples(sum_channel, dif_channel, valid=None):
    sum_re, sum_im = clip8(sum_channel.real), clip8(sum_channel.imag)
    dif_re, dif_im = clip8(dif_channel.real), clip8(dif_channel.imag)
    if valid is None:
        valid = np.ones(len(sum_re), dtype=int)
    return [(int(v), int(a), int(b), int(c), int(d)) for v, a, b, c, d in zip(valid, sum_re, sum_im, dif_re, dif_im)]


def tracking_dwells(rng, dwell_lengths, noise=6.0):
    """Broadband sum channel with a few strong tones, and a difference channel that is the sum
    times an error that changes from dwell to dwell, plus noise."""
    total = sum(dwell_lengths)
    components = [(int(rng.integers(1, N)), float(rng.uniform(12, 30)), float(rng.uniform(0, 6.3)))
                  for _ in range(4)]
    sum_channel = tones(total, components)
    sum_channel += rng.normal(0, noise, total) + 1j * rng.normal(0, noise, total)
    dif_channel = np.zeros(total, dtype=complex)
    start = 0
    for length in dwell_lengths:
        error = rng.uniform(0.05, 0.45) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        part = slice(start, start + length)
        dif_channel[part] = error * sum_channel[part]
        start += length
    dif_channel += rng.normal(0, noise / 2, total) + 1j * rng.normal(0, noise / 2, total)
    return sum_channel, dif_channel


def dwell_samples(params):
    config = as_config(params)
    return (config.guard + config.dwell) * N


# cases

def case_workload(rng):
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=3, SNR_MIN=0x0100, PHASE=phase_word(20), SCALE=1)
    length = dwell_samples(params)
    sum_channel, dif_channel = tracking_dwells(rng, [length] * 8)
    return with_bins(rng, params, prototype_coef(rng), to_samples(sum_channel, dif_channel))


def case_restart(rng):
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=1, SNR_MIN=0x0080, PHASE=phase_word(-35), SCALE=0, RATE_SEL=1)
    length = dwell_samples(params)
    sum_channel, dif_channel = tracking_dwells(rng, [length] * 6)
    return with_bins(rng, params, prototype_coef(rng), to_samples(sum_channel, dif_channel))


def case_collide(rng):
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=1, SNR_MIN=0x0200, PHASE=phase_word(75), SCALE=2)
    length = dwell_samples(params)
    sum_channel, dif_channel = tracking_dwells(rng, [length] * 8)
    return with_bins(rng, params, prototype_coef(rng), to_samples(sum_channel, dif_channel))


def case_gaps(rng):
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=2, SNR_MIN=0x0100, PHASE=phase_word(160), SCALE=1, RATE_SEL=1)
    frames = 48
    total = frames * N
    sum_channel, dif_channel = tracking_dwells(rng, [5 * N] * (frames // 5) + [total - 5 * N * (frames // 5)])
    valid = np.ones(total, dtype=int)

    # single invalid samples: in guard frame 1 of dwell 1, the very last sample of an
    # accumulated frame, and the first sample of another
    valid[6 * N + 100] = 0
    valid[15 * N + N - 1] = 0
    valid[24 * N] = 0

    # a long gap across a frame boundary, then two invalid samples in a guard frame
    valid[29 * N + 180:29 * N + 180 + 700] = 0
    valid[38 * N + 7:38 * N + 9] = 0
    return with_bins(rng, params, prototype_coef(rng), to_samples(sum_channel, dif_channel, valid))


def case_cleared(rng):
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=1, SNR_MIN=0x0100, PHASE=phase_word(10), SCALE=0)
    length = dwell_samples(params)
    sum_channel, dif_channel = tracking_dwells(rng, [length] * 3)
    return params, single_tap_coef(rng, spread=300), [0] * N, to_samples(sum_channel, dif_channel)


def case_masked(rng):
    # GUARD 0 and DWELL 0 act as 3 and 1
    params = registers(GUARD_FRAMES=0, DWELL_FRAMES=0, SNR_MIN=0x0100, PHASE=phase_word(10), SCALE=0)
    length = dwell_samples(params)

    # bin 37 passes, then fades below its floor while masked bin 90 stays strong
    levels = [(40, 60), (3, 60), (40, 60), (3, 60)]
    sum_parts, dif_parts = [], []
    for dwell, (level_37, level_90) in enumerate(levels):
        part = tones(length, [(37, level_37, 0.3), (90, level_90, 1.1)], dwell * length)
        part += rng.normal(0, 2, length) + 1j * rng.normal(0, 2, length)
        error = rng.uniform(0.1, 0.4) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        sum_parts.append(part)
        dif_parts.append(error * part)
    bins = [pack_bin(0, int(f)) for f in rng.integers(0, 4, N)]
    bins[37] = pack_bin(7, 20000)
    bins[90] = pack_bin(0, 0)
    coef = single_tap_coef(rng, spread=300)
    return params, coef, bins, to_samples(np.concatenate(sum_parts), np.concatenate(dif_parts))


def case_saturate(rng):
    # A tone of amplitude 100 in bin 37 gives about 3.3e8 of power a frame, so the bin is held
    # after 13 frames. At a phase of 0.8 rad its RE and IM fields both saturate before that.
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=16, SNR_MIN=0x0100, PHASE=phase_word(0), SCALE=0)
    length = dwell_samples(params)
    total = 2 * length
    sum_channel = tones(total, [(37, 100, 0.4), (90, 24, 2.0)])
    dif_channel = 0.93 * np.exp(0.8j) * sum_channel + rng.normal(0, 1, total)
    return with_bins(rng, params, single_tap_coef(rng, spread=150), to_samples(sum_channel, dif_channel))


def constant_dwells(rng, params, count):
    """One constant sample a dwell. The first sample of each dwell still carries the previous
    dwell's value, as the testbench drives it. With four or more guard frames that sample never
    reaches an accumulated frame, so a repeated dwell gives the same word."""
    length = dwell_samples(params)
    samples = []
    previous = None
    for _ in range(count):
        level = rng.uniform(60, 120) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        error = rng.uniform(0.05, 0.45) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        value = to_samples(np.array([level]), np.array([error * level]))[0]
        samples += [previous or value] + [value] * (length - 1)
        previous = value
    return samples


def case_rate(rng):
    params = registers(GUARD_FRAMES=4, DWELL_FRAMES=1, SNR_MIN=0x0100, PHASE=phase_word(-60), SCALE=1)
    return with_bins(rng, params, prototype_coef(rng), constant_dwells(rng, params, 8))


def case_backpressure(rng):
    params = registers(GUARD_FRAMES=4, DWELL_FRAMES=1, SNR_MIN=0x0040, PHASE=phase_word(45), SCALE=1)
    return with_bins(rng, params, prototype_coef(rng), constant_dwells(rng, params, 12))


def case_reconfigure(rng):
    """Small powers at SCALE 15, so that C stays below 256 and every low bit of the numerator
    reaches err. SNR_MIN above 0x8000 keeps bin 141 (floor 1) out of the sums, so F is 0 until
    the update lowers SNR_MIN. The prior set differs in every register."""
    params = registers(GUARD_FRAMES=4, DWELL_FRAMES=2, SNR_MIN=0x8001, PHASE=phase_word(-50), SCALE=15)
    prior = registers(GUARD_FRAMES=3, DWELL_FRAMES=1, SNR_MIN=0x0100, PHASE=phase_word(30), SCALE=2)
    update = registers(GUARD_FRAMES=4, DWELL_FRAMES=2, SNR_MIN=0x0100, PHASE=phase_word(125), SCALE=14)
    count = 6
    length = dwell_samples(params)
    total = count * length
    sum_channel = tones(total, [(23, 6, 0.5), (141, 18, 2.2)])
    sum_channel += rng.normal(0, 0.4, total) + 1j * rng.normal(0, 0.4, total)
    dif_channel = np.zeros(total, dtype=complex)
    for dwell in range(count):
        part = slice(dwell * length, (dwell + 1) * length)
        dif_channel[part] = rng.uniform(0.2, 0.45) * np.exp(1j * rng.uniform(0, 2 * np.pi)) * sum_channel[part]

    bins = [pack_bin(0, 0)] * N
    for b in rng.choice(N, 40, replace=False):
        bins[b] = pack_bin(int(rng.integers(1, 4)), int(rng.integers(1, 8)))
    bins[23] = pack_bin(1, 0)
    bins[141] = pack_bin(1, 1)

    # the bench writes the update one frame into dwell 2, so it counts from dwell 3
    extra = {"prior": prior, "update": (2, update)}
    return params, single_tap_coef(rng, spread=300), bins, to_samples(sum_channel, dif_channel), extra


def case_scan(rng):
    """Two dwells with full-scale corners. At 16 positions all four taps are 32767 and the
    samples repeat a quarter-turn pattern at n0, n0 + 64, n0 + 128 and n0 + 192, which
    saturates the filter bank both ways and drives the first FFT stage into the twiddle
    multiplier's saturation, once for each sign of re and im."""
    params = registers(GUARD_FRAMES=3, DWELL_FRAMES=1, SNR_MIN=0x0100, PHASE=phase_word(40), SCALE=3)
    length = dwell_samples(params)
    corners = [(127, 127), (-128, 127), (-128, -128), (127, -128)]
    groups = [(8 + 8 * turn, corners[turn:] + corners[:turn]) for turn in range(4)]

    coef0, coef1 = prototype_coef(rng)
    taps = unpack_coef(coef0, coef1)
    for first, _ in groups:
        taps[:, first::64] = 32767
    coef = pack_coef(*taps)

    sum_channel, dif_channel = tracking_dwells(rng, [length] * 2)
    samples = to_samples(sum_channel, dif_channel)
    for frame in range(2 * length // N):
        for first, pattern in groups:
            for quarter, (re, im) in enumerate(pattern):
                samples[frame * N + first + 64 * quarter] = (1, re, im, re, im)
    return with_bins(rng, params, coef, samples)


CASES = {
    "workload": case_workload,
    "restart": case_restart,
    "collide": case_collide,
    "gaps": case_gaps,
    "cleared": case_cleared,
    "masked": case_masked,
    "saturate": case_saturate,
    "rate": case_rate,
    "backpressure": case_backpressure,
    "reconfigure": case_reconfigure,
    "scan": case_scan,
}


# output

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(root, name, params, coef, bins, samples, extra=None):
    extra = extra or {}
    updates = []
    if "update" in extra:
        dwell, update = extra["update"]
        if as_config(update).guard != as_config(params).guard or as_config(update).dwell != as_config(params).dwell:
            raise SystemExit("case %s: the update must keep GUARD_FRAMES and DWELL_FRAMES" % name)
        updates = [(dwell * dwell_samples(params) + N, update)]
    result = Tracker(N).run(params, coef, bins, samples, updates=updates)
    words = result.words
    if not words:
        raise SystemExit("case %s gives no word" % name)
    for index, word in enumerate(words):
        if word.axis != index % 2 or word.seq != index:
            raise SystemExit("case %s: word %d has axis %d and seq %d" % (name, index, word.axis, word.seq))

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    coef0, coef1 = coef
    re, im, pw = result.idle_bank()
    write_lines(os.path.join(folder, "params.hex"), [params[key] for key in REGISTERS], 8)
    write_lines(os.path.join(folder, "coef.hex"), list(coef0) + list(coef1), 8)
    write_lines(os.path.join(folder, "bin.hex"), bins, 8)
    write_lines(os.path.join(folder, "samples.hex"), [sample_to_word(s) for s in samples], 9)
    write_lines(os.path.join(folder, "words.hex"), [(w.axis << 32) | w.word for w in words], 9)
    write_lines(os.path.join(folder, "count.hex"), [len(words)], 8)
    write_lines(os.path.join(folder, "acc.hex"), [v & 0xFFFFFFFF for v in re + im + pw], 8)
    write_lines(os.path.join(folder, "status.hex"), [result.hold_bins], 8)
    if "prior" in extra:
        write_lines(os.path.join(folder, "prior.hex"), [extra["prior"][key] for key in REGISTERS], 8)
    if "update" in extra:
        dwell, update = extra["update"]
        write_lines(os.path.join(folder, "update.hex"), [dwell] + [update[key] for key in REGISTERS], 8)

    bad = sum(frame.bad for frame in result.frames)
    print("%-13s %6d samples  %2d words  %2d bad frames  HOLD_BINS %d  words %s" % (
        name, len(samples), len(words), bad, result.hold_bins,
        " ".join("%08x" % w.word for w in words[:4]) + (" ..." if len(words) > 4 else "")))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    for name in args.names or CASES:
        # each case has its own seed, so one case can change without moving the others
        rng = np.random.default_rng(sum(ord(c) * 131 ** i for i, c in enumerate(name)) & 0xFFFFFFFF)
        result = write_case(args.out, name, *CASES[name](rng))
        if name == "saturate" and result.hold_bins < 1:
            raise SystemExit("saturate: no bin is held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
