#!/usr/bin/env bash
# Clock switch test: tb/run_clock_switch.sh [sim|verilator|skew] [seed]
# skew runs the simulator on a copy of the switch in which every asynchronous reset arrives
# up to 6 ns late, each by its own random delay, with ten seeds from the one given.
set -euo pipefail

simulator=${1:-sim}
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${TEST_BUILD:-$root/build}/clock_switch/$simulator
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
top=clock_switch_tb
mkdir -p "$work"

# switch sources, with skewed resets in the skew run
sources=("$root/rtl/mpt_clock_switch_sync.sv" "$root/rtl/mpt_clock_switch_side.sv" "$root/rtl/mpt_clock_switch.sv")
defines=""
seeds=("$seed")
if [ "$simulator" = skew ]; then
  /usr/bin/python3 "$root/tb/skew_resets.py" "$work/rtl" "${sources[@]}"
  sources=("$work/rtl/mpt_clock_switch_sync.sv" "$work/rtl/mpt_clock_switch_side.sv" "$work/rtl/mpt_clock_switch.sv")
  defines="-DSKEW_PS=6000"
  seeds=($(seq "$seed" $((seed + 9))))
fi

# file list
files=$work/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  if [ -n "$defines" ]; then
    echo "$defines"
  fi
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$root/rtl/mpt_clock_gate.sv"
  printf '%s\n' "${sources[@]}"
  echo "$root/tb/clock_switch_tb.sv"
} > "$files"

if [ "$simulator" = verilator ]; then
  verilator --binary --timing --no-sched-zero-delay -j 2 -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
    --Mdir "$work/obj" -o "$top" -f "$files" > "$work/build.log"
elif [ "$simulator" != sim ] && [ "$simulator" != skew ]; then
  echo "unknown simulator $simulator" >&2
  exit 2
fi

# One run per power-up: both clocks, then each clock held low from time 0. Verilator starts
# every flop at a random value, as a power-up does.
failed=0
for run_seed in "${seeds[@]}"; do
  for power_up in both dead_a dead_b; do
    plusargs=()
    case $power_up in
      dead_a) plusargs=(+dead=a) ;;
      dead_b) plusargs=(+dead=b) ;;
    esac
    log=$work/$power_up.log
    if [ "$simulator" = skew ]; then
      log=$work/${power_up}_$run_seed.log
    fi
    echo "== power-up: $power_up, seed $run_seed"
    if [ "$simulator" = verilator ]; then
      "$work/obj/$top" +verilator+seed+"$run_seed" +verilator+rand+reset+2 +verilator+error+limit+100000 \
        +verilator+quiet "${plusargs[@]}" | tee "$log" || true
    else
      (cd "$work" && "$root/tools/simulate.sh" "$files" "$top" "$run_seed" "${plusargs[@]}") | tee "$log" || true
    fi

    # pass only on a clean count line
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q ' 0 failed$' || failed=1
  done
done
exit $failed
