#!/usr/bin/env bash
# Gate-level tests of a netlist: tb/run_netlist.sh scan_shift|xcheck|clock_switch NETLIST [seed]
set -euo pipefail

test=$1
netlist=$(realpath "$2")
seed=${3:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${TEST_BUILD:-$root/build}/netlist_tests/$test/$(basename "$netlist" .v)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_lef=${CELL_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef}
sram_lef=${SRAM_LEF:-$root/build/mpt_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef}
mkdir -p "$work"

# design under test and its plusargs
plusargs=()
traced=0
case $test in
  scan_shift)
    # A chain that the trace can't follow counts as 0 flops, and the simulation still runs
    # to show where the pattern stops.
    python3 "$root/scripts/netlist.py" chains "$netlist" --lef "$cell_lef" "$sram_lef" > "$work/chains.txt" || traced=1
    while read -r index length inverted; do
      plusargs+=("+length_$index=$length")
      if [ "$inverted" = 1 ]; then
        plusargs+=("+inverted_$index")
      fi
    done < "$work/chains.txt"
    design=("$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$netlist")
    ;;
  xcheck)
    design=("$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$netlist")
    ;;
  clock_switch)
    python3 "$root/scripts/netlist.py" switch "$netlist" "$work/mpt_clock_switch.v" --lef "$cell_lef" "$sram_lef"
    design=("$work/mpt_clock_switch.v")
    ;;
  *)
    echo "unknown test $test" >&2
    exit 2
    ;;
esac

# file list
files=$work/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  printf '%s\n' "${design[@]}"
  echo "$root/tb/${test}_tb.sv"
} > "$files"

# The clock switch test runs once per power-up: both clocks, then each clock held low from
# time 0.
runs=(run)
if [ "$test" = clock_switch ]; then
  runs=(run dead_a dead_b)
fi
failed=0
for run in "${runs[@]}"; do
  extra=()
  case $run in
    dead_a) extra=(+dead=a) ;;
    dead_b) extra=(+dead=b) ;;
  esac
  log=$work/$run.log
  (cd "$work" && "$root/tools/simulate_netlist.sh" "$files" "${test}_tb" "$seed" "${plusargs[@]}" "${extra[@]}") | tee "$log" || true

  # pass only on a clean count line
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q ' 0 failed$' || failed=1
done
if [ $failed != 0 ]; then
  exit 1
fi
exit $traced
