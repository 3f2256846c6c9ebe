#!/usr/bin/env python3
"""Copies RTL files with every asynchronous set or reset of an always_ff delayed by its own
random amount, up to `SKEW_PS picoseconds, as the reset nets of a layout arrive apart:
tb/skew_resets.py OUT_DIR FILE..."""

import re
import sys
from pathlib import Path

ASYNC = re.compile(r"always_ff @\((\w+edge) (\w+) or (negedge|posedge) (\w+)\) begin\n(\s*)if \((!?)(\w+)\) begin")
ANY_ASYNC = re.compile(r"always_ff @\([^)]* or [^)]*\)")


def skew(text, name):
    count = 0

    def delayed(match):
        nonlocal count
        clock_edge, clock, reset_edge, reset, indent, negate, tested = match.groups()
        if tested != reset:
            sys.exit(f"{name}: the reset {reset} is not tested first")
        count += 1
        wire = f"reset_skew_{count}"
        return (f"logic {wire};\n"
                f"  real {wire}_delay = $urandom_range(0, `SKEW_PS) / 1000.0;\n"
                f"  initial {wire} = {reset};\n"
                f"  always @({reset}) {wire} <= #({wire}_delay) {reset};\n"
                f"  always_ff @({clock_edge} {clock} or {reset_edge} {wire}) begin\n"
                f"{indent}if ({negate}{wire}) begin")

    result = ASYNC.sub(delayed, text)
    if count != len(ANY_ASYNC.findall(text)):
        sys.exit(f"{name}: {len(ANY_ASYNC.findall(text))} asynchronous blocks, {count} delayed")
    return result, count


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for path in map(Path, sys.argv[2:]):
        text, count = skew(path.read_text(), path.name)
        (out / path.name).write_text(text)
        print(f"{path.name}: {count} resets delayed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
