#!/usr/bin/env python3
"""Bit-exact radix-2^2 FFT of mpt_fft, in block form."""

import math
import sys

import numpy as np

DIGIT_ORDER = (0, 2, 1, 3)


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def twiddle(length, m):
    angle = 2.0 * math.pi * m / length
    return round_half_away(32767.0 * math.cos(angle)), round_half_away(-32767.0 * math.sin(angle))


def twiddle_table(length):
    """(WR, WI) lists for every m a stage of this length uses, m = 0 .. 3 * (length / 4 - 1)."""
    count = 3 * (length // 4 - 1) + 1
    pairs = [twiddle(length, m) for m in range(count)]
    return [p[0] for p in pairs], [p[1] for p in pairs]


def bitrev(k, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (k & 1)
        k >>= 1
    return result


def log2_exact(n):
    bits = n.bit_length() - 1
    if n <= 0 or (1 << bits) != n or bits % 2:
        raise ValueError("N must be a power of 4, got %d" % n)
    return bits


def twiddle_index(length):
    """m for each position i of a block of this length."""
    quarter = length // 4
    return np.array([(i % quarter) * DIGIT_ORDER[i // quarter] for i in range(length)], dtype=np.int64)


# integer tables per stage length, built once
_TABLES = {}


def _stage_twiddles(length):
    if length not in _TABLES:
        wr, wi = twiddle_table(length)
        index = twiddle_index(length)
        _TABLES[length] = (np.array(wr, dtype=np.int64)[index], np.array(wi, dtype=np.int64)[index])
    return _TABLES[length]


def _rnd(s):
    # The sum a - c can reach 65535, whose rounded half is 32768. We clamp it
    # to 32767 so that every butterfly output fits its 16-bit register.
    return np.minimum((s + 1) >> 1, 32767)


def _sat16(v):
    return np.clip(v, -32768, 32767)


def fft_array(re, im):
    """Integer FFT of one frame as int64 arrays, in output-position order."""
    n = len(re)
    log2_exact(n)
    x_re = np.asarray(re, dtype=np.int64)
    x_im = np.asarray(im, dtype=np.int64)

    length = n
    while length >= 4:
        half = length // 2
        quarter = length // 4

        # BF2I
        a_re = x_re.reshape(-1, 2, half)
        a_im = x_im.reshape(-1, 2, half)
        y_re = np.concatenate((_rnd(a_re[:, 0] + a_re[:, 1]), _rnd(a_re[:, 0] - a_re[:, 1])), axis=1)
        y_im = np.concatenate((_rnd(a_im[:, 0] + a_im[:, 1]), _rnd(a_im[:, 0] - a_im[:, 1])), axis=1)

        # BF2II, lower input of the second half times -j
        b_re = y_re.reshape(-1, 2, 2, quarter)
        b_im = y_im.reshape(-1, 2, 2, quarter)
        c_re = b_re[:, :, 1].copy()
        c_im = b_im[:, :, 1].copy()
        c_re[:, 1], c_im[:, 1] = b_im[:, 1, 1], -b_re[:, 1, 1]
        z_re = np.stack((_rnd(b_re[:, :, 0] + c_re), _rnd(b_re[:, :, 0] - c_re)), axis=2).reshape(-1, length)
        z_im = np.stack((_rnd(b_im[:, :, 0] + c_im), _rnd(b_im[:, :, 0] - c_im)), axis=2).reshape(-1, length)

        # twiddle
        if length > 4:
            w_re, w_im = _stage_twiddles(length)
            t_re = _sat16((z_re * w_re - z_im * w_im + (1 << 14)) >> 15)
            t_im = _sat16((z_re * w_im + z_im * w_re + (1 << 14)) >> 15)
            z_re, z_im = t_re, t_im

        x_re = z_re.reshape(-1)
        x_im = z_im.reshape(-1)
        length //= 4

    return x_re, x_im


def fft_frame(re, im):
    """Integer FFT of one frame. Returns (re, im) lists in output-position order."""
    out_re, out_im = fft_array(re, im)
    return [int(v) for v in out_re], [int(v) for v in out_im]


def fft_frame_loops(re, im, exact=False):
    """Plain loop form. exact=True drops the roundings and uses float twiddles."""
    n = len(re)
    log2_exact(n)
    x = [complex(r, i) for r, i in zip(re, im)] if exact else [(int(r), int(i)) for r, i in zip(re, im)]

    if exact:
        def rnd(s):
            return s / 2

        def minus_j(c):
            return complex(c.imag, -c.real)

        def add(a, c):
            return a + c

        def sub(a, c):
            return a - c
    else:
        def rnd(s):
            return (min((s[0] + 1) >> 1, 32767), min((s[1] + 1) >> 1, 32767))

        def minus_j(c):
            return (c[1], -c[0])

        def add(a, c):
            return (a[0] + c[0], a[1] + c[1])

        def sub(a, c):
            return (a[0] - c[0], a[1] - c[1])

    length = n
    while length >= 4:
        half = length // 2
        quarter = length // 4
        y = list(x)
        for b in range(0, n, length):
            for j in range(half):
                a, c = x[b + j], x[b + j + half]
                y[b + j] = rnd(add(a, c))
                y[b + j + half] = rnd(sub(a, c))

        z = list(y)
        for b in range(0, n, length):
            for h in (0, 1):
                b2 = b + h * half
                for j in range(quarter):
                    a, c = y[b2 + j], y[b2 + j + quarter]
                    if h == 1:
                        c = minus_j(c)
                    z[b2 + j] = rnd(add(a, c))
                    z[b2 + j + quarter] = rnd(sub(a, c))

        if length > 4:
            for b in range(0, n, length):
                for i in range(length):
                    m = (i % quarter) * DIGIT_ORDER[i // quarter]
                    if exact:
                        z[b + i] *= complex(math.cos(2 * math.pi * m / length), -math.sin(2 * math.pi * m / length))
                    else:
                        w_re, w_im = twiddle(length, m)
                        z_re, z_im = z[b + i]
                        z[b + i] = (sat16((z_re * w_re - z_im * w_im + (1 << 14)) >> 15),
                                    sat16((z_re * w_im + z_im * w_re + (1 << 14)) >> 15))
        x = z
        length //= 4

    if exact:
        return [v.real for v in x], [v.imag for v in x]
    return [v[0] for v in x], [v[1] for v in x]


def reference(re, im):
    """numpy's FFT / N, in output-position order."""
    n = len(re)
    bits = log2_exact(n)
    spectrum = np.fft.fft(np.array(re, dtype=float) + 1j * np.array(im, dtype=float)) / n
    order = [bitrev(k, bits) for k in range(n)]
    return spectrum[order]


def self_check(verbose=True):
    rng = np.random.default_rng(1)
    ok = True

    # twiddle values
    assert twiddle(16, 0) == (32767, 0)
    assert twiddle(16, 4) == (0, -32767)
    assert twiddle(16, 2) == (23170, -23170)

    for n in (16, 64, 256):
        # float form against numpy
        re = rng.normal(size=n) * 1000
        im = rng.normal(size=n) * 1000
        out_re, out_im = fft_frame_loops(re, im, exact=True)
        error = np.max(np.abs(np.array(out_re) + 1j * np.array(out_im) - reference(re, im)))
        passed = error < 1e-9
        ok &= passed
        if verbose:
            print("N=%3d float form vs numpy   max error %.3g %s" % (n, error, "ok" if passed else "FAIL"))

        # integer forms, full-scale random and extremes
        worst = 0.0
        same = True
        for trial in range(20):
            if trial < 2:
                re_int = [32767 if k % 3 else -32768 for k in range(n)]
                im_int = [-32768 if k % 5 else 32767 for k in range(n)]
            else:
                re_int = [int(v) for v in rng.integers(-16384, 16384, n)]
                im_int = [int(v) for v in rng.integers(-16384, 16384, n)]
            fast = fft_frame(re_int, im_int)
            if trial < 4:
                same &= fast == fft_frame_loops(re_int, im_int)
            if trial >= 2:
                expect = reference(re_int, im_int)
                worst = max(worst, np.max(np.abs(np.array(fast[0]) - expect.real)),
                            np.max(np.abs(np.array(fast[1]) - expect.imag)))
        passed = same and worst <= 4.0
        ok &= passed
        if verbose:
            print("N=%3d integer vs loops %s, vs numpy worst %.2f LSB %s"
                  % (n, "same" if same else "DIFFERENT", worst, "ok" if passed else "FAIL"))
    return ok


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
