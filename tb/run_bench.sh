#!/usr/bin/env bash
# Top-level testbench: builds once, then runs each test. tb/run_bench.sh [test ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${TEST_BUILD:-$root/build}/bench
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
tests=${*:-workload resets rate backpressure gaps bins saturate collide disable reconfigure scan oneclock}
period=8.333
mkdir -p "$work"

# file list
files=$work/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  ls "$root"/rtl/*.sv
  echo "$root/tb/mpt_tb.sv"
} > "$files"

# build
start=$(date +%s)
if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module mpt_tb \
    --Mdir "$work/obj" -o mpt_tb -f "$files" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log" >&2
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s, log in $work/build.log"

# Runs start from the repository root, which the case files are relative to. A run passes
# when its last line (ignoring the simulator's own report) is BENCH PASS and nothing failed.
cd "$root"
failed=0
total=0
for test in $tests; do
  log=$work/$test.log
  start=$(date +%s%N)
  "$work/obj/mpt_tb" +test="$test" +period_ns="$period" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-13s %-4s %6.2f s  %s\n' "$test" "$result" "$(echo "$milliseconds / 1000" | bc -l)" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs: %.2f s\n' "$(echo "$total / 1000" | bc -l)"
exit $failed
