#!/usr/bin/env python3
"""Writes the stimulus and expected values of accumulate_tb from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from mpt_fft import bitrev, log2_exact  # noqa: E402
from mpt_model import MASK32, accumulate_step  # noqa: E402


def frame_plan():
    """(kind, set) per frame. kind: guard, stop (guard with run low for a while), or the
    accumulated frames first, middle, last and single (first and last at once)."""
    return [
        ("guard", 0),
        ("first", 0), ("middle", 0), ("middle", 0), ("last", 0),
        ("stop", 0),
        # a dwell on set 1 that is abandoned after its first frame, then repeated
        ("first", 1), ("guard", 1), ("guard", 1),
        ("first", 1), ("middle", 1), ("last", 1),
        ("guard", 0),
        ("single", 0),
        ("guard", 0),
        # the next dwell lands on the idle set, as a restart after a stop can
        ("first", 0), ("last", 0),
        ("stop", 0), ("guard", 0),
    ]


def products(rng, n, kind):
    re = rng.integers(-(1 << 29), 1 << 29, n)
    im = rng.integers(-(1 << 29), 1 << 29, n)
    pw = rng.integers(0, 1 << 28, n)
    if kind in ("first", "single"):
        # bins 3 and 4 start near the power limit, bin 4 lands on 0xFFFFFFFF exactly later
        pw[3] = 0xC0000000
        pw[4] = 0xF0000000
        re[7] = 0x7F000000
        im[8] = -0x7F000000
    elif kind in ("middle", "last"):
        pw[3] = 0x50000000
        pw[4] = 0x0FFFFFFF if kind == "middle" else 0
        re[7] = 0x7F000000
        im[8] = -0x7F000000
        # large powers put a random tenth of the bins into the hold
        big = rng.random(n) < 0.1
        pw[big] = rng.integers(0xC0000000, 0x100000000, int(big.sum()))
    if kind in ("guard", "stop"):
        # garbage that must never be written
        pw[:] = rng.integers(0, 1 << 32, n)
    return re, im, pw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("-n", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    n = args.n
    bits = log2_exact(n)
    rng = np.random.default_rng(args.seed)
    entries = [[None] * n for _ in range(2)]

    stimulus = []
    finals = []
    idle = []
    holds = []
    for kind, bank in frame_plan():
        re, im, pw = products(rng, n, kind)
        acc = kind in ("first", "middle", "last", "single")
        first = kind in ("first", "single")
        last = kind in ("last", "single")
        for position in range(n):
            b = bitrev(position, bits)
            run = 0 if kind == "stop" and n // 4 <= position < n // 2 else 1
            flags = (run << 4) | (acc << 3) | (first << 2) | (last << 1) | bank
            stimulus.append((flags << 104) | (b << 96) | ((int(re[b]) & MASK32) << 64)
                            | ((int(im[b]) & MASK32) << 32) | int(pw[b]))
            if acc:
                entry = accumulate_step(entries[bank][b], int(re[b]), int(im[b]), int(pw[b]), first)
                entries[bank][b] = entry
                if last:
                    end = int(position == n - 1)
                    finals.append((end << 104) | (b << 96) | ((entry[0] & MASK32) << 64)
                                  | ((entry[1] & MASK32) << 32) | entry[2])
        if last:
            for field in range(3):
                idle.extend(entries[bank][b][field] & MASK32 for b in range(n))
            holds.append(sum(1 for b in range(n) if entries[bank][b][3]))

    os.makedirs(args.out, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("stimulus.hex", stimulus, 28)
    write("final.hex", finals, 28)
    write("idle.hex", idle, 8)
    write("hold.hex", holds, 3)
    write("count.hex", [len(stimulus), len(finals), len(holds)], 8)
    print("%d cycles, %d final values, %d dwells, HOLD_BINS %s"
          % (len(stimulus), len(finals), len(holds), holds))


if __name__ == "__main__":
    main()
