#!/usr/bin/env python3
"""Bit-exact sample-level model of the mpt_top datapath and sequencer."""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mpt_fft import bitrev, fft_array, log2_exact  # noqa: E402

MASK32 = 0xFFFFFFFF
AZIMUTH = 0
ELEVATION = 1
DIF_SEL = {AZIMUTH: 0b01, ELEVATION: 0b10}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


# register values and the dwell configuration

@dataclass(frozen=True)
class Config:
    guard: int = 3
    dwell: int = 1
    snr_min: int = 0x0100
    phase_cos: int = 32767
    phase_sin: int = 0
    scale: int = 0

    @classmethod
    def from_registers(cls, GUARD_FRAMES=3, DWELL_FRAMES=1, SNR_MIN=0x0100, PHASE=0x00007FFF, SCALE=0,
                       RATE_SEL=0):
        return cls(guard=max(GUARD_FRAMES & 0xFF, 3),
                   dwell=max(DWELL_FRAMES & 0xFFFF, 1),
                   snr_min=SNR_MIN & 0xFFFF,
                   phase_cos=signed(PHASE, 16),
                   phase_sin=signed(PHASE >> 16, 16),
                   scale=SCALE & 0xF)

    @classmethod
    def from_list(cls, values):
        """The six values of params.hex, RATE_SEL last."""
        names = ("GUARD_FRAMES", "DWELL_FRAMES", "SNR_MIN", "PHASE", "SCALE", "RATE_SEL")
        return cls.from_registers(**dict(zip(names, values)))


def as_config(params):
    if isinstance(params, Config):
        return params
    if isinstance(params, dict):
        return Config.from_registers(**params)
    return Config.from_list(list(params))


# samples and memory words

def sample_from_word(word):
    """9-digit samples.hex value to (valid, sum_i, sum_q, dif_i, dif_q)."""
    return ((word >> 32) & 1, signed(word >> 24, 8), signed(word >> 16, 8), signed(word >> 8, 8), signed(word, 8))


def sample_to_word(sample):
    valid, sum_i, sum_q, dif_i, dif_q = sample
    word = valid & 1
    for value in (sum_i, sum_q, dif_i, dif_q):
        word = (word << 8) | (value & 0xFF)
    return word


def pack_coef(h0, h1, h2, h3):
    """Tap lists to (coef0, coef1) memory words."""
    coef0 = [((b & 0xFFFF) << 16) | (a & 0xFFFF) for a, b in zip(h0, h1)]
    coef1 = [((b & 0xFFFF) << 16) | (a & 0xFFFF) for a, b in zip(h2, h3)]
    return coef0, coef1


def unpack_coef(coef0, coef1):
    """(coef0, coef1) words to an int64 array of taps, shape (4, N)."""
    c0 = np.asarray(coef0, dtype=np.int64)
    c1 = np.asarray(coef1, dtype=np.int64)
    taps = np.stack((c0 & 0xFFFF, (c0 >> 16) & 0xFFFF, c1 & 0xFFFF, (c1 >> 16) & 0xFFFF))
    return taps - ((taps >> 15) << 16)


def pack_bin(weight, floor):
    return ((weight & 0xFFFF) << 16) | (floor & 0xFFFF)


def unpack_bins(bins):
    words = np.asarray(bins, dtype=np.int64)
    return (words >> 16) & 0xFFFF, words & 0xFFFF


# channelizer

def channel_value(taps, values):
    """One output component: taps (h0..h3) against (x_m, x_m-1, x_m-2, x_m-3)."""
    total = sum(int(h) * int(x) for h, x in zip(taps, values))
    return sat((total + 64) >> 7, 16)


def channelize_frame(frame, history, taps):
    """frame (N, 4) components of frame m, history (3, N, 4) of frames m-1..m-3, taps (4, N).

    Returns the (N, 4) outputs and the history for frame m + 1.
    """
    frame = np.asarray(frame, dtype=np.int64)
    total = taps[0][:, None] * frame
    for k in range(3):
        total = total + taps[k + 1][:, None] * history[k]
    out = np.clip((total + 64) >> 7, -32768, 32767)
    return out, np.stack((frame, history[0], history[1]))


# cross-spectrum

def xspec(s_re, s_im, d_re, d_im, scale):
    """(re, im, pw) of one bin or of arrays of bins."""
    shift = scale + 1
    re = (s_re * d_re + s_im * d_im) >> shift
    im = (s_im * d_re - s_re * d_im) >> shift
    pw = (s_re * s_re + s_im * s_im) >> shift
    return re, im, pw


# accumulate

def accumulate_step(entry, re, im, pw, first):
    """entry = (RE, IM, PW, hold). Returns the new entry."""
    if first:
        return re, im, pw, False
    total_re, total_im, total_pw, hold = entry
    if hold:
        return entry
    if total_pw + pw > MASK32:
        return total_re, total_im, total_pw, True
    return sat(total_re + re, 32), sat(total_im + im, 32), total_pw + pw, False


def accumulate_frame(bank, hold, re, im, pw, first):
    """Array form over all bins. bank is a dict of RE, IM, PW arrays, changed in place."""
    if first:
        bank["re"][:] = re
        bank["im"][:] = im
        bank["pw"][:] = pw
        hold[:] = False
        return
    total_pw = bank["pw"] + pw
    new_hold = ~hold & (total_pw > MASK32)
    add = ~hold & ~new_hold
    bank["re"][:] = np.where(add, np.clip(bank["re"] + re, -(1 << 31), (1 << 31) - 1), bank["re"])
    bank["im"][:] = np.where(add, np.clip(bank["im"] + im, -(1 << 31), (1 << 31) - 1), bank["im"])
    bank["pw"][:] = np.where(add, total_pw, bank["pw"])
    hold |= new_hold


# weight and divide

@dataclass
class Sums:
    a: int = 0
    b: int = 0
    c: int = 0
    p: int = 0
    f: int = 0


def weight_sums(re, im, pw, bins, snr_min):
    """Weighted sums over the passing bins of one last frame."""
    weight, floor = unpack_bins(bins)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    pw = np.asarray(pw, dtype=np.int64)
    passing = (weight != 0) & (pw >= floor * snr_min)
    return Sums(a=int(np.sum(weight * re, where=passing)),
                b=int(np.sum(weight * im, where=passing)),
                c=int(np.sum(weight * pw, where=passing)),
                p=int(np.sum(pw, where=passing)),
                f=int(np.sum(floor, where=passing)))


def divide_error(numerator, divisor):
    if divisor == 0:
        return 0
    quotient = abs(numerator) // divisor
    return sat(-quotient if numerator < 0 else quotient, 16)


def divide_snr(power, floor):
    if floor == 0:
        return 0
    return min(0xFFFF, power // floor)


def make_word(sums, phase_cos, phase_sin):
    """Returns (word, snr, err)."""
    numerator = phase_cos * sums.a + phase_sin * sums.b
    err = divide_error(numerator, sums.c)
    snr = divide_snr(sums.p, sums.f)
    return (snr << 16) | (err & 0xFFFF), snr, err


# sequencer and top level

@dataclass
class Word:
    axis: int
    word: int
    seq: int
    snr: int
    err: int
    hold_bins: int
    end_sample: int  # index of the first sample after the dwell, where dif_sel changes


@dataclass
class Frame:
    start: int
    guard: bool
    count: int
    axis: int
    bank: int
    seq: int
    bad: bool
    first: bool
    last: bool

    @property
    def dif_sel(self):
        return DIF_SEL[self.axis]


@dataclass
class Result:
    words: list
    frames: list
    banks: list
    idle_set: int
    hold_bins: int
    partial_samples: int = 0

    def idle_bank(self):
        bank = self.banks[self.idle_set]
        return [int(v) for v in bank["re"]], [int(v) for v in bank["im"]], [int(v) for v in bank["pw"]]


@dataclass
class _Sequencer:
    guard: bool = True
    count: int = 0
    axis: int = AZIMUTH
    bank: int = 0
    seq: int = 0
    config: Config = field(default_factory=Config)


class Tracker:
    """One tracker. Bank contents, the idle set and HOLD_BINS persist between runs, as they do
    over a disable and enable. Every run starts from guard frame 0 on azimuth with seq 0, and
    every dwell accumulates into the set that is not idle."""

    def __init__(self, n=256):
        self.n = n
        self.bits = log2_exact(n)
        self.order = np.array([bitrev(k, self.bits) for k in range(n)])
        self.banks = [{name: np.zeros(n, dtype=np.int64) for name in ("re", "im", "pw")} for _ in range(2)]
        self.core_reset()

    def core_reset(self):
        """Bank contents survive a core reset, the idle set and HOLD_BINS do not."""
        self.idle_set = 1
        self.hold_bins = 0

    def run(self, params, coef, bins, samples, aborts=(), updates=(), history=None):
        """params: Config, dict of register values or the six params.hex values.
        coef: (coef0, coef1) word lists, or the 2N words of coef.hex.
        bins: N bin table words. samples: (valid, sum_i, sum_q, dif_i, dif_q) tuples or 9-digit words.
        aborts: sample indices at which a rate change aborts the frame.
        updates: (sample index, params) pairs that replace the core's configuration copy from that sample on.
        history: tap contents at enable, shape (3, N, 4), zeros if not given.
        """
        n = self.n
        core_config = as_config(params)
        pending = sorted(((index, as_config(p)) for index, p in updates), key=lambda item: item[0])
        if len(coef) == 2 * n:
            coef = (coef[:n], coef[n:])
        taps = unpack_coef(*coef)
        bins = list(bins)
        aborts = set(aborts)

        data = np.array([sample_from_word(int(s)) if isinstance(s, (int, np.integer)) else s for s in samples],
                        dtype=np.int64).reshape(-1, 5)
        valid = data[:, 0] != 0
        values = np.where(valid[:, None], ((data[:, 1:] & 0xFF) ^ 0x80) - 0x80, 0)

        # the live set is never the idle one, so a restart cannot overwrite what software reads
        state = _Sequencer(bank=self.idle_set ^ 1)
        if history is None:
            history = np.zeros((3, n, 4), dtype=np.int64)
        history = np.asarray(history, dtype=np.int64)
        hold = np.zeros(n, dtype=bool)
        words = []
        frames = []
        frame_total = len(data) // n

        for index in range(frame_total):
            start = index * n
            while pending and pending[0][0] <= start:
                core_config = pending.pop(0)[1]
            if state.guard and state.count == 0:
                state.config = core_config
            config = state.config

            # frame tag
            bad = not valid[start:start + n].all() or any(start <= a < start + n for a in aborts)
            acc = not state.guard and not bad
            first = acc and state.count == 0
            last = acc and state.count == config.dwell - 1
            frames.append(Frame(start, state.guard, state.count, state.axis, state.bank, state.seq, bad, first, last))

            # datapath
            out, history = channelize_frame(values[start:start + n], history, taps)
            if acc:
                s_re, s_im = fft_array(out[:, 0], out[:, 1])
                d_re, d_im = fft_array(out[:, 2], out[:, 3])
                re, im, pw = xspec(s_re, s_im, d_re, d_im, config.scale)
                bin_re = np.empty(n, dtype=np.int64)
                bin_im = np.empty(n, dtype=np.int64)
                bin_pw = np.empty(n, dtype=np.int64)
                bin_re[self.order], bin_im[self.order], bin_pw[self.order] = re, im, pw
                bank = self.banks[state.bank]
                accumulate_frame(bank, hold, bin_re, bin_im, bin_pw, first)
                if last:
                    sums = weight_sums(bank["re"], bank["im"], bank["pw"], bins, config.snr_min)
                    word, snr, err = make_word(sums, config.phase_cos, config.phase_sin)
                    self.hold_bins = int(hold.sum())
                    self.idle_set = state.bank
                    words.append(Word(state.axis, word, state.seq, snr, err, self.hold_bins, start + n))

            # next frame
            if bad:
                state.guard, state.count = True, 0
            elif state.guard and state.count == config.guard - 1:
                state.guard, state.count = False, 0
            elif not state.guard and state.count == config.dwell - 1:
                state.guard, state.count = True, 0
                state.axis ^= 1
                state.bank ^= 1
                state.seq = (state.seq + 1) & 0xFFFF
            else:
                state.count += 1

        banks = [{name: values.copy() for name, values in bank.items()} for bank in self.banks]
        return Result(words=words, frames=frames, banks=banks, idle_set=self.idle_set,
                      hold_bins=self.hold_bins,
                      partial_samples=len(data) - frame_total * n)


# self-test

def _tone(n, bin_index, amplitude, phase=0.0):
    angle = 2 * np.pi * bin_index * np.arange(n) / n + phase
    return np.round(amplitude * np.cos(angle)).astype(int), np.round(amplitude * np.sin(angle)).astype(int)


def _single_tap(n):
    return pack_coef([32767] * n, [0] * n, [0] * n, [0] * n)


def _frames_of(n, sum_re, sum_im, dif_re, dif_im, count, valid=1):
    frame = [(valid, int(a), int(b), int(c), int(d)) for a, b, c, d in zip(sum_re, sum_im, dif_re, dif_im)]
    return frame * count


class _Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, name, condition, detail=""):
        print("%-58s %s%s" % (name, "ok" if condition else "FAIL", ("  " + detail) if detail else ""))
        if not condition:
            self.failed += 1


def check_tone(checks, n):
    taps = unpack_coef(*_single_tap(n))
    tone_bin = 37 % n
    sum_re, sum_im = _tone(n, tone_bin, 60)
    frame = np.stack((sum_re, sum_im, sum_re, sum_im), axis=1)
    out, _ = channelize_frame(frame, np.zeros((3, n, 4), dtype=np.int64), taps)
    checks.expect("channelizer single tap gives 256 x", bool(np.all(out == 256 * frame)))

    # out = 256 x exactly, so bin k should hold 256 X[k] / N
    s_re, s_im = fft_array(out[:, 0], out[:, 1])
    bits = log2_exact(n)
    position = int(np.argmax(np.hypot(s_re, s_im)))
    expected = 256 * np.fft.fft(sum_re + 1j * sum_im)[tone_bin] / n
    miss = abs(complex(s_re[position], s_im[position]) - expected)
    others = np.delete(np.hypot(s_re, s_im), position).max()
    detail = "peak in bin %d, %d%+dj against %.1f%+.1fj, largest other %.0f" % (
        bitrev(position, bits), s_re[position], s_im[position], expected.real, expected.imag, others)
    checks.expect("tone lands in its bin at position bitrev(bin)",
                  bitrev(position, bits) == tone_bin and miss < 8 and others < 60, detail)


def check_forms(checks, n):
    rng = np.random.default_rng(5)
    taps = rng.integers(-32768, 32768, (4, n))
    frame = rng.integers(-128, 128, (n, 4))
    history = rng.integers(-128, 128, (3, n, 4))
    taps[:, 0] = 32767
    frame[0], history[:, 0] = 127, 127
    out, _ = channelize_frame(frame, history, taps)
    scalar = [[channel_value(taps[:, i], (frame[i, c], history[0, i, c], history[1, i, c], history[2, i, c]))
               for c in range(4)] for i in range(n)]
    checks.expect("channelizer array form equals channel_value", out.tolist() == scalar)

    # powers near 2^32 so that some bins hold part way
    bank = {name: np.zeros(n, dtype=np.int64) for name in ("re", "im", "pw")}
    hold = np.zeros(n, dtype=bool)
    entries = [None] * n
    for frame_index in range(6):
        re = rng.integers(-2**31, 2**31, n) >> 1
        im = rng.integers(-2**31, 2**31, n) >> 1
        pw = rng.integers(0, 2**30, n)
        accumulate_frame(bank, hold, re, im, pw, frame_index == 0)
        entries = [accumulate_step(entries[b], int(re[b]), int(im[b]), int(pw[b]), frame_index == 0)
                   for b in range(n)]
    same = [(int(bank["re"][b]), int(bank["im"][b]), int(bank["pw"][b]), bool(hold[b])) for b in range(n)] == \
        [(e[0], e[1], e[2], e[3]) for e in entries]
    checks.expect("accumulate array form equals accumulate_step (%d held)" % int(hold.sum()),
                  same and 0 < hold.sum() < n)


def check_divide(checks):
    checks.expect("err is 0 when C is 0", divide_error(12345, 0) == 0)
    checks.expect("snr is 0 when F is 0", divide_snr(99999, 0) == 0)
    checks.expect("err truncates toward zero", divide_error(-7, 2) == -3 and divide_error(7, 2) == 3)
    checks.expect("err saturates to 16 bits",
                  divide_error(1 << 40, 3) == 32767 and divide_error(-(1 << 40), 3) == -32768)
    checks.expect("snr clamps at 0xFFFF", divide_snr(1 << 39, 1) == 0xFFFF and divide_snr(100, 7) == 14)

    # cleared table, then one masked bin that would pass on power alone
    n = 4
    re, im, pw = [100, 0, 0, 0], [0, 0, 0, 0], [5000, 0, 0, 0]
    word = make_word(weight_sums(re, im, pw, [0] * n, 0x100), 32767, 0)[0]
    checks.expect("cleared bin table gives word 0", word == 0, "word %08x" % word)
    bins = [pack_bin(0, 1), pack_bin(3, 0), pack_bin(0, 0), pack_bin(0, 0)]
    sums = weight_sums(re, im, pw, bins, 0x100)
    word, snr, err = make_word(sums, 32767, 0)
    checks.expect("masked bin stays out, passing zero bin gives C = 0",
                  (sums.c, sums.f, word) == (0, 0, 0), "C %d F %d word %08x" % (sums.c, sums.f, word))


def check_hold(checks, n):
    entry = accumulate_step(None, 10, -20, 0xF0000000, first=True)
    entry = accumulate_step(entry, 5, 5, 0x0FFFFFFF, first=False)
    checks.expect("add up to 0xFFFFFFFF is taken", entry == (15, -15, 0xFFFFFFFF, False), str(entry))
    entry = accumulate_step(entry, 5, 5, 1, first=False)
    checks.expect("power overflow holds all three fields", entry == (15, -15, 0xFFFFFFFF, True), str(entry))
    entry = accumulate_step(entry, 5, 5, 0, first=False)
    checks.expect("held bin ignores later frames", entry == (15, -15, 0xFFFFFFFF, True), str(entry))
    entry = accumulate_step((2**31 - 10, -2**31 + 10, 0, False), 100, -100, 7, first=False)
    checks.expect("RE and IM saturate without a hold", entry == (2**31 - 1, -2**31, 7, False), str(entry))

    # DC of 64 + 64j gives S = 16384 + 16384j in bin 0 and 2^28 of power a frame
    level = 64
    ones = np.full(n, level)
    tracker = Tracker(n)
    params = {"GUARD_FRAMES": 3, "DWELL_FRAMES": 20, "SCALE": 0}
    bins = [pack_bin(1, 1)] + [0] * (n - 1)
    result = tracker.run(params, _single_tap(n), bins, _frames_of(n, ones, ones, ones, ones, 23))
    pw_frame = 2 * (256 * level) ** 2 >> 1
    _, _, pw = result.idle_bank()
    frames_taken = MASK32 // pw_frame
    checks.expect("DC bin held after %d frames, HOLD_BINS = 1" % frames_taken,
                  result.hold_bins == 1 and pw[0] == frames_taken * pw_frame and result.words[0].hold_bins == 1,
                  "HOLD_BINS %d PW %#x" % (result.hold_bins, pw[0]))


def check_minimums(checks, n):
    tone_re, tone_im = _tone(n, 5, 40)
    samples = _frames_of(n, tone_re, tone_im, tone_re // 2, tone_im // 2, 12)
    bins = [pack_bin(1, 0)] * n
    low = Tracker(n).run({"GUARD_FRAMES": 0, "DWELL_FRAMES": 0}, _single_tap(n), bins, samples)
    plain = Tracker(n).run({"GUARD_FRAMES": 3, "DWELL_FRAMES": 1}, _single_tap(n), bins, samples)
    ends = [w.end_sample // n for w in low.words]
    checks.expect("GUARD 0 and DWELL 0 act as 3 and 1", ends == [4, 8, 12] and
                  [(w.axis, w.word) for w in low.words] == [(w.axis, w.word) for w in plain.words],
                  "dwells end after frames %s" % ends)


def check_restart(checks, n):
    tone_re, tone_im = _tone(n, 9, 50)
    samples = _frames_of(n, tone_re, tone_im, -tone_re // 2, -tone_im // 2, 20)
    bad_sample = 9 * n + 17  # first accumulate frame of the second dwell
    samples[bad_sample] = (0,) + samples[bad_sample][1:]
    bins = [pack_bin(1, 0)] * n
    result = Tracker(n).run({"GUARD_FRAMES": 3, "DWELL_FRAMES": 3}, _single_tap(n), bins, samples)
    summary = [(w.end_sample // n, w.axis, w.seq) for w in result.words]
    restart = result.frames[10]
    unknown = np.random.default_rng(2).integers(-128, 128, (3, n, 4))
    again = Tracker(n).run({"GUARD_FRAMES": 3, "DWELL_FRAMES": 3}, _single_tap(n), bins, samples, history=unknown)
    checks.expect("start history is flushed by the guard frames",
                  [w.word for w in again.words] == [w.word for w in result.words])
    checks.expect("invalid sample restarts the dwell on its axis and set",
                  summary == [(6, 0, 0), (16, 1, 1)] and restart.guard and restart.count == 0
                  and restart.axis == ELEVATION and restart.bank == 1
                  and result.words[0].word == result.words[1].word,
                  "words (end frame, axis, seq) %s" % summary)


def check_end_to_end(checks, n):
    # DC in bin 0 stays exact: 256 x through the channelizer and the FFT
    ones = np.ones(n, dtype=int)
    sum_level, dif_level = 40, 20
    bins = [pack_bin(1, 0x8000)] + [pack_bin(0, 0)] * (n - 1)
    params = {"GUARD_FRAMES": 3, "DWELL_FRAMES": 4, "PHASE": 0x00007FFF, "SCALE": 0}
    samples = _frames_of(n, sum_level * ones, 0 * ones, dif_level * ones, 0 * ones, 7)
    result = Tracker(n).run(params, _single_tap(n), bins, samples)
    s, d = 256 * sum_level, 256 * dif_level
    a, c = 4 * ((s * d) >> 1), 4 * ((s * s) >> 1)
    err = int(32767 * a / c)
    snr = c // 0x8000
    detail = "err %d snr %d, expect %d %d" % (result.words[0].err, result.words[0].snr, err, snr)
    checks.expect("DC with D = S/2 gives err 16383, snr 6400",
                  (result.words[0].err, result.words[0].snr) == (err, snr) == (16383, 6400), detail)

    # broadband sum channel, D = k S for a complex k, against k rotated by PHASE
    rng = np.random.default_rng(7)
    coef = pack_coef(*(np.round(32767 * np.hanning(4 * n).reshape(4, n) / 2).astype(int)))
    bins = [pack_bin(1, 1)] * n
    for k, phase_cos, phase_sin in ((0.5, 32767, 0), (-0.25, 32767, 0), (0.5j, 23170, -23170)):
        sum_re = rng.integers(-100, 101, 8 * n) * 1.0
        sum_im = rng.integers(-100, 101, 8 * n) * 1.0
        dif = k * (sum_re + 1j * sum_im)
        samples = [(1, int(a), int(b), int(round(c.real)), int(round(c.imag)))
                   for a, b, c in zip(sum_re, sum_im, dif)]
        phase = ((phase_sin & 0xFFFF) << 16) | (phase_cos & 0xFFFF)
        result = Tracker(n).run({"GUARD_FRAMES": 3, "DWELL_FRAMES": 4, "PHASE": phase}, coef, bins, samples)
        expected = (k * complex(phase_cos, phase_sin)).real
        got = result.words[0].err
        checks.expect("D = (%s) S, PHASE (%d, %d): err near %.0f" % (k, phase_cos, phase_sin, expected),
                      abs(got - expected) <= 0.005 * abs(expected) + 4, "err %d" % got)


def check_speed(checks, n):
    import time
    rng = np.random.default_rng(3)
    data = rng.integers(-128, 128, (70 * n, 4))
    samples = [(1,) + tuple(int(v) for v in row) for row in data]
    coef = pack_coef(*(rng.integers(-8000, 8000, (4, n))))
    begin = time.perf_counter()
    result = Tracker(n).run({"GUARD_FRAMES": 3, "DWELL_FRAMES": 4}, coef, [pack_bin(1, 1)] * n, samples)
    seconds = time.perf_counter() - begin
    checks.expect("10 dwells of 4 frames at N = %d" % n, len(result.words) == 10 and seconds < 10,
                  "%.2f s" % seconds)


def self_test(n):
    checks = _Checks()
    check_tone(checks, n)
    check_forms(checks, n)
    check_divide(checks)
    check_hold(checks, n)
    check_minimums(checks, n)
    check_restart(checks, n)
    check_end_to_end(checks, n)
    check_speed(checks, n)
    print("%d failed" % checks.failed if checks.failed else "all passed")
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("-n", type=int, default=256)
    args = parser.parse_args()
    if args.self_test:
        return 0 if all(self_test(n) for n in sorted({args.n, 64}, reverse=True)) else 1
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
