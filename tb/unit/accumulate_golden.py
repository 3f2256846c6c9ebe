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
    """Frame kinds in order. guard: no accumulation. stop: a guard frame with run low for a
    while. cut: a middle frame that a stop ends early. The accumulated kinds are first, middle,
    last and single (first and last at once)."""
    return [
        "guard",
        "first", "middle", "middle", "last",
        "stop",
        # a dwell that goes bad in its third frame and is repeated
        "first", "middle", "guard", "guard", "guard",
        "first", "middle", "last",
        "guard",
        "single",
        "guard",
        # a stop in the second frame of a dwell, then the dwell again from the start
        "first", "cut", "guard", "guard", "guard",
        "first", "last",
        "stop", "guard",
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
    elif kind in ("middle", "last", "cut"):
        pw[3] = 0x50000000
        pw[4] = 0 if kind == "last" else 0x0FFFFFFF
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

    # Every dwell writes the set that is not idle, and a completed dwell makes its set the
    # idle one. The set bit of the stimulus is not driven, it tells the testbench where the
    # writes must go.
    idle_set = 1
    stimulus = []
    finals = []
    idle = []
    holds = []
    for kind in frame_plan():
        live_set = idle_set ^ 1
        re, im, pw = products(rng, n, kind)
        acc = kind in ("first", "middle", "last", "single", "cut")
        first = kind in ("first", "single")
        last = kind in ("last", "single")
        for position in range(n):
            b = bitrev(position, bits)
            stopped = kind in ("stop", "cut") and n // 4 <= position < n // 2
            run = int(not stopped)

            # The tags are still up in the first stopped cycle and come back cleared after the
            # stop, as the cross-spectrum unit gives them.
            tagged = acc and (kind != "cut" or position <= n // 4)
            flags = (run << 4) | (tagged << 3) | (first << 2) | (last << 1) | live_set
            stimulus.append((flags << 104) | (b << 96) | ((int(re[b]) & MASK32) << 64)
                            | ((int(im[b]) & MASK32) << 32) | int(pw[b]))

            # a cut dwell is started again with a first frame, so its sums are not followed
            if acc and kind != "cut":
                entry = accumulate_step(entries[live_set][b], int(re[b]), int(im[b]), int(pw[b]), first)
                entries[live_set][b] = entry
                if last:
                    end = int(position == n - 1)
                    finals.append((end << 104) | (b << 96) | ((entry[0] & MASK32) << 64)
                                  | ((entry[1] & MASK32) << 32) | entry[2])
        if last:
            for field in range(3):
                idle.extend(entries[live_set][b][field] & MASK32 for b in range(n))
            holds.append(sum(1 for b in range(n) if entries[live_set][b][3]))
            idle_set = live_set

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
