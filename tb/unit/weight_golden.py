#!/usr/bin/env python3
"""Writes the last frames, bin tables and expected words of weight_tb from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from mpt_model import MASK32, make_word, pack_bin, weight_sums  # noqa: E402

TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)


def one_bin(n, bin_index, weight, floor, re, im, pw):
    """A frame in which only bin_index has a weight."""
    table = [0] * n
    table[bin_index] = pack_bin(weight, floor)
    values = np.zeros((3, n), dtype=np.int64)
    values[:, bin_index] = (re, im, pw)
    return table, values


def random_frame(rng, n, full_scale=False):
    weight = rng.integers(0, 1 << 16, n)
    weight[rng.random(n) < 0.2] = 0
    floor = rng.integers(0, 1 << 16, n)
    re = rng.integers(BOTTOM, TOP + 1, n) >> (0 if full_scale else 4)
    im = rng.integers(BOTTOM, TOP + 1, n) >> (0 if full_scale else 4)
    pw = rng.integers(0, 1 << 32, n) >> (0 if full_scale else 4)
    return [pack_bin(int(w), int(f)) for w, f in zip(weight, floor)], np.stack((re, im, pw))


def frame_list(rng, n):
    """(name, table, values, snr_min, phase_cos, phase_sin, aborted)"""
    frames = []

    def add(name, table, values, snr_min=0x0100, phase_cos=32767, phase_sin=0, aborted=False):
        frames.append((name, table, values, snr_min, phase_cos, phase_sin, aborted))

    table, values = random_frame(rng, n)
    add("random", table, values, 0x0080, 23170, -23170)

    # cleared table: every divisor is 0
    add("cleared table", [0] * n, random_frame(rng, n)[1])

    # bin 0 is masked but would pass and dominate; bin 1 passes with no power
    table = [pack_bin(1, 1) for _ in range(n)]
    values = np.zeros((3, n), dtype=np.int64)
    values[:, 0] = (TOP, TOP, 0x7FFFFFFF)
    values[:, 2] = (1000, -500, 4000)
    table[0] = pack_bin(0, 1)
    table[1] = pack_bin(3, 0)
    add("masked bin", table, values)
    table, values = one_bin(n, 0, 0, 1, 5000, 5000, 1 << 20)
    table[1] = pack_bin(3, 0)
    add("masked bin, zero power passes", table, values)

    # zero divisors alone
    table, values = one_bin(n, 5, 7, 100, 12345, -999, 0)
    add("C = 0, F > 0", table, values, snr_min=0)
    table, values = one_bin(n, 5, 7, 0, -12345, 999, 77777)
    add("F = 0, C > 0", table, values)

    # error saturation and its edges (err = trunc(PHASE_COS * RE / PW) with one bin of weight 1)
    for name, re, pw, phase_cos in (
            ("err saturates high", TOP, 1, 32767),
            ("err saturates low", BOTTOM, 1, 32767),
            ("err 32767 exact", 1 << 20, 1 << 20, 32767),
            ("err -32768 at the edge", 1 << 20, 1 << 20, -32768),
            ("err -32767 just inside", 32768 * 1024 - 1, 1024, -1),
            ("err 32768 saturates", 32768 * 1024, 1024, 1),
            ("err 2x saturates", 1 << 21, 1 << 20, 16384),
            ("err -2x saturates", -(1 << 21), 1 << 20, 16384),
            ("err truncates toward zero", -7, 2, 1)):
        table, values = one_bin(n, n - 1, 1, 0, re, 0, pw)
        add(name, table, values, phase_cos=phase_cos)

    # snr saturation and its edge
    for name, power, floor in (("snr saturates", 1 << 30, 1),
                               ("snr 0xFFFF exact", 0xFFFF * 3 + 2, 3),
                               ("snr one over", 0x10000 * 3, 3)):
        table, values = one_bin(n, 3, 2, floor, 100, 100, power)
        add(name, table, values, snr_min=0)

    # a frame cut short by run falling gives no word
    table, values = random_frame(rng, n)
    add("stopped mid-frame", table, values, aborted=True)

    # widest sums: every bin at full scale with the largest weight
    table = [pack_bin(0xFFFF, 0)] * n
    values = np.zeros((3, n), dtype=np.int64)
    values[0, :] = BOTTOM
    values[1, :] = BOTTOM
    values[2, :] = MASK32
    add("full scale, negative", table, values.copy(), phase_cos=-32768, phase_sin=-32768)
    values[0, :] = TOP
    values[1, :] = BOTTOM
    add("full scale, mixed", table, values, phase_cos=32767, phase_sin=-32768)

    for _ in range(4):
        table, values = random_frame(rng, n, full_scale=True)
        add("random full scale", table, values, int(rng.integers(0, 1 << 16)),
            int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)))
    for _ in range(4):
        table, values = random_frame(rng, n)
        add("random", table, values, int(rng.integers(0, 1 << 9)),
            int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)))
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("-n", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    n = args.n
    rng = np.random.default_rng(args.seed)
    frames = frame_list(rng, n)

    tables = []
    finals = []
    tags = []
    words = []
    for index, (name, table, values, snr_min, phase_cos, phase_sin, aborted) in enumerate(frames):
        axis = index & 1
        seq = (0x1230 + index) & 0xFFFF
        re, im, pw = (list(int(v) for v in row) for row in values)
        tables.extend(table)
        finals.extend(((r & MASK32) << 64) | ((i & MASK32) << 32) | p for r, i, p in zip(re, im, pw))
        tags.append((aborted << 68) | (seq << 52) | (axis << 48) | (snr_min << 32)
                    | ((phase_cos & 0xFFFF) << 16) | (phase_sin & 0xFFFF))
        sums = weight_sums(re, im, pw, table, snr_min)
        word, snr, err = make_word(sums, phase_cos, phase_sin)
        words.append((axis << 48) | (seq << 32) | word)
        print("%-32s snr %5d err %6d%s" % (name, snr, err, "  (no word)" if aborted else ""))

    os.makedirs(args.out, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("table.hex", tables, 8)
    write("final.hex", finals, 24)
    write("tag.hex", tags, 18)
    write("word.hex", words, 13)
    write("count.hex", [len(frames)], 8)


if __name__ == "__main__":
    main()
