#!/bin/sh
# Build and run the unit testbenches in Verilator: run.sh [regs] [sequencer]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT must point at the process kits}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${BUILD_DIR:-$root/build}/unit
tests=${*:-regs sequencer}

regs_files="rtl/mpt_sync.sv rtl/mpt_regs_host.sv rtl/mpt_regs_core.sv rtl/mpt_regs.sv tb/unit/regs_tb.sv"
sequencer_files="$cells/primitives.v $cells/sky130_fd_sc_hd.v rtl/mpt_sync.sv rtl/mpt_clock_gate.sv rtl/mpt_capture.sv rtl/mpt_sequencer.sv tb/unit/sequencer_tb.sv"

status=0
for test in $tests; do
  eval files=\$${test}_files
  mkdir -p "$build/$test"
  cd "$root"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "${test}_tb" --Mdir "$build/$test" -o "${test}_tb" \
    $files $VERILATOR_FLAGS \
    > "$build/$test/build.log" 2>&1 || { tail -20 "$build/$test/build.log"; exit 1; }
  "$build/$test/${test}_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $SIM_ARGS || status=1
done
exit $status
