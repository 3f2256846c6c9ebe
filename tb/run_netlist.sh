#!/usr/bin/env bash
# Gate-level tests of a netlist: tb/run_netlist.sh scan_shift|xcheck|clock_switch NETLIST [seed]
# or with the routed delays: tb/run_netlist.sh clock_switch_sdf NETLIST SDF min|max [seed]
set -euo pipefail

test=$1
netlist=$(realpath "$2")
shift 2
sdf=
if [ "$test" = clock_switch_sdf ]; then
  sdf=$(realpath "$1")
  delays=$2
  shift 2
fi
seed=${1:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${TEST_BUILD:-$root/build}/netlist_tests/$test/$(basename "$netlist" .v)
if [ -n "$sdf" ]; then
  work=$work/$(basename "$sdf" .sdf)_$delays
fi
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
  clock_switch_sdf)
    python3 "$root/scripts/netlist.py" switch "$netlist" "$work/mpt_clock_switch.v" --lef "$cell_lef" "$sram_lef"
    python3 "$root/scripts/netlist.py" sdf "$work/mpt_clock_switch.v" "$sdf" "$work/mpt_clock_switch.sdf" \
      --lef "$cell_lef" "$sram_lef" | tee "$work/delays.txt"
    design=("$work/mpt_clock_switch.v")

    # The testbench samples the requests over the window in which the switch's flops can
    # take them, allows pulses at clk_out the spread of the clock path's delays, and makes
    # no reset pulse shorter than the reset buffers pass.
    before=$(sed -n 's/^sample window: \([0-9.]*\) ns before, \([0-9.]*\) ns after$/\1/p' "$work/delays.txt")
    after=$(sed -n 's/^sample window: \([0-9.]*\) ns before, \([0-9.]*\) ns after$/\2/p' "$work/delays.txt")
    spread=$(sed -n 's/^pulse spread: \([0-9.]*\) ns$/\1/p' "$work/delays.txt")
    reset=$(sed -n 's/^shortest reset: \([0-9.]*\) ns$/\1/p' "$work/delays.txt")
    if [ -z "$before" ] || [ -z "$after" ] || [ -z "$spread" ] || [ -z "$reset" ]; then
      echo "no sample window, pulse spread or shortest reset" >&2
      exit 1
    fi
    tolerance=$(awk "BEGIN { print $spread + 0.002 }")
    plusargs+=("+sample_before=$before" "+sample_after=$after" "+pulse_tolerance=$tolerance" "+min_reset=$reset")
    ;;
  *)
    echo "unknown test $test" >&2
    exit 2
    ;;
esac

# file list, with the cells' timing models when there are delays
files=$work/files.f
{
  if [ -z "$sdf" ]; then
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
  fi
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  printf '%s\n' "${design[@]}"
  echo "$root/tb/${test%_sdf}_tb.sv"
} > "$files"

# The clock switch test runs once per power-up: both clocks, then each clock held low from
# time 0.
runs=(run)
if [ "$test" = clock_switch ] || [ "$test" = clock_switch_sdf ]; then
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
  if [ -n "$sdf" ]; then
    export SDF=$work/mpt_clock_switch.sdf SDF_SCOPE=clock_switch_tb.u_clock_switch SDF_DELAYS=$delays
    export VIOLATIONS=$work/$run.violations
    rm -f "$VIOLATIONS"
  fi
  (cd "$work" && "$root/tools/simulate_netlist.sh" "$files" "${test%_sdf}_tb" "$seed" "${plusargs[@]}" "${extra[@]}") \
    | tee "$log" || true

  # pass only on a clean count line
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q ' 0 failed$' || failed=1

  # Timing checks stay on, but a violation drives no X: a synchronizer's first flop settles
  # to 0 or 1 in the chip, which X would not show. Violations are allowed at crossings and in
  # the clocks' first cycle, and every other one fails.
  if [ -n "$sdf" ]; then
    if ! grep -q '^annotation: cells' "$log" || grep -q '^annotation: \(incomplete\|no report\)' "$log"; then
      failed=1
    fi
    if [ ! -f "$VIOLATIONS" ]; then
      failed=1
    else
      python3 "$root/scripts/netlist.py" crossings "$work/mpt_clock_switch.v" "$VIOLATIONS" --lef "$cell_lef" \
        "$sram_lef" --start 10 > "$work/$run.crossings" || failed=1
      grep -h "^timing checks" "$work/$run.crossings"
      grep -m 10 "^FAIL" "$work/$run.crossings" || true
    fi
  fi
done
if [ $failed != 0 ]; then
  exit 1
fi
exit $traced
