#!/usr/bin/env bash
# Clock switch test: tb/run_clock_switch.sh [sim|verilator] [seed]
set -euo pipefail

simulator=${1:-sim}
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${TEST_BUILD:-$root/build}/clock_switch/$simulator
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
top=clock_switch_tb
mkdir -p "$work"

# file list
files=$work/files.f
cat > "$files" <<LIST
-DFUNCTIONAL
-DUNIT_DELAY=
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/rtl/mpt_clock_gate.sv
$root/rtl/mpt_clock_switch_sync.sv
$root/rtl/mpt_clock_switch_side.sv
$root/rtl/mpt_clock_switch.sv
$root/tb/clock_switch_tb.sv
LIST

if [ "$simulator" = verilator ]; then
  verilator --binary --timing --no-sched-zero-delay -j 2 -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
    --Mdir "$work/obj" -o "$top" -f "$files" > "$work/build.log"
elif [ "$simulator" != sim ]; then
  echo "unknown simulator $simulator" >&2
  exit 2
fi

# One run per power-up: both clocks, then each clock held low from time 0. Verilator starts
# every flop at a random value, as a power-up does.
failed=0
for power_up in both dead_a dead_b; do
  plusargs=()
  case $power_up in
    dead_a) plusargs=(+dead=a) ;;
    dead_b) plusargs=(+dead=b) ;;
  esac
  log=$work/$power_up.log
  echo "== power-up: $power_up"
  if [ "$simulator" = verilator ]; then
    "$work/obj/$top" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+error+limit+100000 +verilator+quiet \
      "${plusargs[@]}" | tee "$log" || true
  else
    (cd "$work" && "$root/tools/simulate.sh" "$files" "$top" "$seed" "${plusargs[@]}") | tee "$log" || true
  fi

  # pass only on a clean count line
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q ' 0 failed$' || failed=1
done
exit $failed
