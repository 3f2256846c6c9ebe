#!/usr/bin/env bash
# Clock switch test: tb/run_clock_switch.sh [sim|verilator] [seed]
set -euo pipefail

simulator=${1:-sim}
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/clock_switch/$simulator
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
top=clock_switch_tb
mkdir -p "$work"

# file list
files=$work/files.f
cat > "$files" <<EOF
-DFUNCTIONAL
-DUNIT_DELAY=
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/rtl/mpt_clock_gate.sv
$root/rtl/mpt_clock_switch_sync.sv
$root/rtl/mpt_clock_switch_side.sv
$root/rtl/mpt_clock_switch.sv
$root/tb/clock_switch_tb.sv
EOF

log=$work/run.log
case $simulator in
  verilator)
    verilator --binary --timing --no-sched-zero-delay -j 2 -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
      --Mdir "$work/obj" -o "$top" -f "$files" > "$work/build.log"
    "$work/obj/$top" +verilator+seed+"$seed" +verilator+error+limit+100000 +verilator+quiet | tee "$log"
    ;;
  sim)
    (cd "$work" && "$root/tools/simulate.sh" "$files" "$top" "$seed") | tee "$log"
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# pass only on a clean count line
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q ' 0 failed$'
