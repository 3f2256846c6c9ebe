#!/usr/bin/env python3
"""Stimulus and expected values for tb/unit/channelizer_tb.sv, from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import mpt_model  # noqa: E402

# The unit takes a register request in the cycle after coef_req, so a request raised one
# cycle before the datapath reads its address meets that read.
REQUEST_TO_CHECK = 1


def random_coefficients(rng, n):
    """Half the taps full scale, half small, and a few at the limits."""
    full = rng.integers(-32768, 32768, (4, n))
    small = rng.integers(-1024, 1025, (4, n))
    taps = np.where(rng.random((4, n)) < 0.5, full, small)
    taps[:, 7] = -32768
    taps[:, 9] = 32767
    taps[rng.random((4, n)) < 0.02] = -32768
    return taps


def random_samples(rng, n):
    frame = rng.integers(-128, 128, (n, 4))
    frame[rng.random((n, 4)) < 0.05] = -128
    frame[rng.random((n, 4)) < 0.05] = 127
    frame[7] = -128
    frame[9] = 127
    return frame


def word_of(components):
    word = 0
    for value in components:
        word = (word << 8) | (int(value) & 0xFF)
    return word


class Scenario:
    def __init__(self, n, rng):
        self.n = n
        self.rng = rng
        self.taps = random_coefficients(rng, n)
        self.coef0, self.coef1 = mpt_model.pack_coef(*self.taps)
        self.initial = list(self.coef0) + list(self.coef1)
        self.history = np.zeros((3, n, 4), dtype=np.int64)
        self.known = np.zeros((3, n), dtype=bool)
        self.cycles = []
        self.accesses = []
        self.pending_writes = []

    def idle(self, count):
        for _ in range(count):
            garbage = self.rng.integers(0, 1 << 32)
            self.cycles.append((0, int(self.rng.integers(0, self.n)), int(garbage), 0, None))

    def request(self, we, address, data, frame_offset, index):
        """A register access raised so that it meets the datapath read of index."""
        self.accesses.append((len(self.cycles) + frame_offset + index - REQUEST_TO_CHECK, we, address, data))

    def frame(self, length=None, write=None):
        """One frame from index 0, cut after length samples when given.

        write (address, data) is a register write that meets the read of its own address in
        this frame, so the new word counts from the next frame on.
        """
        n = self.n
        length = n if length is None else length
        if write is not None:
            address, data = write
            self.request(1, address, data, 0, address & 0xFF)
        frame = random_samples(self.rng, n)
        taps = mpt_model.unpack_coef(self.coef0, self.coef1)
        out, shifted = mpt_model.channelize_frame(frame, self.history, taps)
        for index in range(length):
            known = bool(self.known[:, index].all())
            self.cycles.append((1, index, word_of(frame[index]), int(known), out[index] if known else None))
        self.history[:, :length] = shifted[:, :length]
        self.known[1:, :length] = self.known[:2, :length].copy()
        self.known[0, :length] = True
        if write is not None:
            address, data = write
            table = self.coef1 if address & 0x100 else self.coef0
            table[address & 0xFF] = data

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "coef.hex"), "w") as out:
            for word in self.initial:
                out.write("%08x\n" % word)
        with open(os.path.join(folder, "final_coef.hex"), "w") as out:
            for word in list(self.coef0) + list(self.coef1):
                out.write("%08x\n" % word)
        with open(os.path.join(folder, "stimulus.hex"), "w") as out:
            for run, index, sample, _, _ in self.cycles:
                out.write("%011x\n" % ((run << 40) | (index << 32) | sample))
        with open(os.path.join(folder, "expected.hex"), "w") as out:
            for _, index, _, check, values in self.cycles:
                word = (check << 72) | (index << 64)
                if values is not None:
                    for k, value in enumerate(values):
                        word |= (int(value) & 0xFFFF) << (48 - 16 * k)
                out.write("%019x\n" % word)
        with open(os.path.join(folder, "accesses.hex"), "w") as out:
            for cycle, we, address, data in self.accesses:
                out.write("%08x %x %03x %08x\n" % (cycle, we, address, data))
        with open(os.path.join(folder, "counts.hex"), "w") as out:
            out.write("%08x\n%08x\n" % (len(self.cycles), len(self.accesses)))

    def summary(self):
        checked = [values for _, _, _, check, values in self.cycles if check]
        values = np.array(checked).reshape(-1)
        return len(checked), int(np.sum((values == 32767) | (values == -32768)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--n", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    n = args.n
    rng = np.random.default_rng(args.seed)
    scenario = Scenario(n, rng)

    # Four frames fill the history, then a write to coef0 meets its read. The run stops
    # partway through frame 5 and restarts from index 0, and a write to coef1 meets the read
    # at index 0 from the last cycle of the frame before.
    scenario.idle(4)
    for frame in range(4):
        scenario.frame()
    address = int(rng.integers(1, n))
    scenario.frame(write=(address, int(rng.integers(0, 1 << 32))))
    read_address = int(rng.integers(0, n))
    scenario.request(0, 0x100 | read_address, 0, 0, read_address)
    scenario.frame(length=n // 2 + 13)
    scenario.idle(6)
    scenario.frame()
    scenario.frame()
    scenario.frame(write=(0x100, int(rng.integers(0, 1 << 32))))
    scenario.frame()
    scenario.frame()
    scenario.idle(8)

    scenario.write(args.out)
    checked, saturated = scenario.summary()
    print("%d cycles, %d outputs to check, %d components saturated, %d register accesses"
          % (len(scenario.cycles), checked, saturated, len(scenario.accesses)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
