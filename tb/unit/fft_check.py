#!/usr/bin/env python3
"""Unit test of mpt_fft against the bit-exact model, for N = 256 and N = 64."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mpt_fft  # noqa: E402

PDK_CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")

SOURCES = [
    os.path.join(PDK_CELLS, "primitives.v"),
    os.path.join(PDK_CELLS, "sky130_fd_sc_hd.v"),
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "rtl/mpt_clock_gate.sv",
    "rtl/mpt_sram.sv",
    "rtl/mpt_twiddle_rom.sv",
    "rtl/mpt_fft_half_sum.sv",
    "rtl/mpt_fft_butterfly.sv",
    "rtl/mpt_fft_buffer_butterfly.sv",
    "rtl/mpt_complex_multiply.sv",
    "rtl/mpt_fft_twiddle.sv",
    "rtl/mpt_fft.sv",
    "tb/unit/fft_tb.sv",
]


def frame_data(kind, length, rng):
    if kind == "extreme":
        re = [32767 if k % 3 else -32768 for k in range(length)]
        im = [-32768 if k % 5 else 32767 for k in range(length)]
    elif kind == "small":
        re = [int(v) for v in rng.integers(-64, 64, length)]
        im = [int(v) for v in rng.integers(-64, 64, length)]
    else:
        re = [int(v) for v in rng.integers(-32768, 32768, length)]
        im = [int(v) for v in rng.integers(-32768, 32768, length)]
    return re, im


def schedule(n):
    """Segments of the run: frames (kind, samples) and pauses with run low."""
    return [
        ("extreme", n),
        ("full", n),
        ("small", n),
        ("full", n),
        # Restart with the index running, after slot 1 of the buffer so that the pending writes meet
        # the new reads.
        ("full", n // 2 + 2),
        ("full", n),
        ("small", n),
        ("full", n),
        ("full", n // 3),
        ("pause", 5),
        ("small", n),
        ("full", n),
        ("full", n),
        ("full", n),
        ("full", n),
    ]


def build_case(n, seed):
    """Returns stimulus words, expected words and the number of frames whose data are checked."""
    rng = np.random.default_rng(seed)
    stimulus = []
    frames = []
    active = 0
    for kind, length in schedule(n):
        if kind == "pause":
            stimulus += [0] * length
            frames.append(None)
            continue
        re, im = frame_data(kind, length, rng)
        for k in range(length):
            stimulus.append(1 << 40 | k << 32 | (re[k] & 0xFFFF) << 16 | (im[k] & 0xFFFF))
        frames.append((active, re, im) if length == n else None)
        active += length

    # A frame drains while the next one enters, so its data are checked only if the next frame runs on
    # without a restart or a pause. Its output must also end before the run does, which two more frames
    # ensure while the pipeline is shorter than a frame.
    expected = [0] * len(stimulus)
    checked = 0
    outputs = 0
    for number, frame in enumerate(frames):
        if frame is None:
            continue
        start, re, im = frame
        following = frames[number + 1] if number + 1 < len(frames) else None
        check = following is not None and active - start >= 3 * n
        out_re, out_im = mpt_fft.fft_frame(re, im)
        for k in range(n):
            word = (k == 0) << 40
            if check:
                word |= 1 << 41 | k << 32 | (out_re[k] & 0xFFFF) << 16 | (out_im[k] & 0xFFFF)
            expected[start + k] = word
        checked += check
        outputs += n * check
    return stimulus, expected, checked, outputs


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%012x\n" % word)


def simulate(n, folder, cycles, simulator, seed):
    sources = [os.path.join(ROOT, s) if not os.path.isabs(s) else s for s in SOURCES]
    if simulator == "verilator":
        command = [
            "verilator", "--binary", "--timing", "-j", "2", "--top-module", "fft_tb",
            "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-GN=%d" % n, "-GCYCLES=%d" % cycles, "--Mdir", "obj", "-o", "fft_tb",
        ] + sources
        subprocess.run(command, cwd=folder, check=True, stdout=subprocess.DEVNULL)
        run = subprocess.run(["./obj/fft_tb", "+memory_checks_from_start"], cwd=folder, capture_output=True,
                             text=True)
    else:
        # defines, parameters and sources go to the simulator in a file list
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.write("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=", "-GN=%d" % n, "-GCYCLES=%d" % cycles]
                                   + sources) + "\n")
        command = [os.path.join(ROOT, "tools", "simulate.sh"), "files.f", "fft_tb", str(seed),
                   "+memory_checks_from_start"]
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    output = run.stdout + run.stderr
    return run.returncode == 0 and "fft_tb: PASSED" in output, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sizes", type=int, nargs="+", default=[256, 64])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "sim"], default="verilator")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "fft"))
    args = parser.parse_args()

    passed = 0
    failed = 0
    for n in args.sizes:
        folder = os.path.join(args.build, "%s_n%d" % (args.simulator, n))
        os.makedirs(folder, exist_ok=True)
        stimulus, expected, checked, outputs = build_case(n, args.seed + n)
        write_hex(os.path.join(folder, "stimulus.hex"), stimulus)
        write_hex(os.path.join(folder, "expect.hex"), expected)
        ok, output = simulate(n, folder, len(stimulus), args.simulator, args.seed)
        ok = ok and (" %d outputs checked," % outputs) in output
        lines = [line for line in output.splitlines() if "fft_tb" in line or "rror" in line]
        print("N=%d, %d frames checked by data" % (n, checked))
        print("\n".join("  " + line for line in lines[-12:]))
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
