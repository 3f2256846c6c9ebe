#!/usr/bin/env python3
"""Stimulus and expected values for tb/unit/xspec_tb.sv, from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import mpt_model  # noqa: E402
from mpt_fft import bitrev, log2_exact  # noqa: E402

EXTREMES = (-32768, -32767, -1, 0, 1, 32767)


def operands(rng, kind):
    """(s_re, s_im, d_re, d_im) of one cycle."""
    if kind == "random":
        return [int(v) for v in rng.integers(-32768, 32768, 4)]
    if kind == "mixed":
        return [int(rng.choice(EXTREMES)) if rng.random() < 0.5 else int(rng.integers(-32768, 32768))
                for _ in range(4)]
    if kind == "extreme":
        return [int(rng.choice(EXTREMES)) for _ in range(4)]
    return [-32768] * 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--n", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    bits = log2_exact(args.n)
    rng = np.random.default_rng(args.seed)

    cycles = []
    run = 1
    for cycle in range(args.cycles):
        # gaps of one to eight cycles in run
        if run and rng.random() < 0.02:
            run, gap = 0, int(rng.integers(1, 9))
        elif not run:
            gap -= 1
            run = int(gap == 0)

        kind = rng.choice(("random", "mixed", "extreme", "corner"), p=(0.5, 0.25, 0.2, 0.05))
        s_re, s_im, d_re, d_im = operands(rng, kind)
        scale = int(rng.choice((0, 15))) if rng.random() < 0.3 else int(rng.integers(0, 16))
        pos = int(rng.integers(0, args.n))
        tags = int(rng.integers(0, 8))
        cycles.append((run, tags, scale, pos, s_re, s_im, d_re, d_im))

    # The tags clear on every edge with run low, so a cycle's tags reach the output only if
    # the two cycles after it run too. The testbench runs on after the last vector.
    stimulus = []
    expected = []
    runs = [cycle[0] for cycle in cycles] + [1, 1]
    for index, (run, tags, scale, pos, s_re, s_im, d_re, d_im) in enumerate(cycles):
        re, im, pw = mpt_model.xspec(s_re, s_im, d_re, d_im, scale)
        out_tags = tags if runs[index + 1] and runs[index + 2] else 0
        stimulus.append((run << 79) | (tags << 76) | (scale << 72) | (pos << 64)
                        | ((s_re & 0xFFFF) << 48) | ((s_im & 0xFFFF) << 32) | ((d_re & 0xFFFF) << 16)
                        | (d_im & 0xFFFF))
        expected.append((bitrev(pos, bits) << 99) | (out_tags << 96) | ((re & 0xFFFFFFFF) << 64)
                        | ((im & 0xFFFFFFFF) << 32) | (pw & 0xFFFFFFFF))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        out.writelines("%020x\n" % word for word in stimulus)
    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        out.writelines("%027x\n" % word for word in expected)
    with open(os.path.join(args.out, "counts.hex"), "w") as out:
        out.write("%08x\n" % len(stimulus))
    print("%d cycles, %d with run high, %d gaps in run" % (len(stimulus), sum(runs[:-2]),
                                                           sum(1 for a, b in zip(runs, runs[1:]) if a and not b)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
