#!/usr/bin/env bash
# Unit testbenches in Verilator at N = 256, and the FFT at 64 too: tb/unit/run.sh [TEST ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT must point at the process kits}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${BUILD_DIR:-$root/build}/unit
python=/usr/bin/python3
seed=${SEED:-1}
n=256
tests=${*:-fft fft64 channelizer xspec accumulate weight err_stream regs sequencer}

# the golden scripts stay on one thread
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

# sources
kit="$cells/primitives.v $cells/sky130_fd_sc_hd.v rtl/mpt_clock_gate.sv"
memory="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v rtl/mpt_sram.sv"

channelizer_files="$kit $memory rtl/mpt_channelizer.sv"
xspec_files="$kit rtl/mpt_xspec.sv"
accumulate_files="$kit $memory rtl/mpt_accumulate.sv"
weight_files="$kit $memory rtl/mpt_divider.sv rtl/mpt_weight_adder.sv rtl/mpt_weight_multiply.sv
  rtl/mpt_weight_sum.sv rtl/mpt_weight.sv"
err_stream_files="$kit rtl/mpt_err_stream.sv"
regs_files="rtl/mpt_sync.sv rtl/mpt_regs_host.sv rtl/mpt_regs_core.sv rtl/mpt_regs.sv"
sequencer_files="$kit rtl/mpt_sync.sv rtl/mpt_capture.sv rtl/mpt_sequencer.sv"

# golden values from the model, and the plusarg that points the testbench at them
golden() {
  local out=$1
  case $test in
    channelizer) "$python" tb/unit/channelizer_golden.py --n $n --seed "$seed" --out "$out" ;;
    xspec) "$python" tb/unit/xspec_golden.py --n $n --seed "$seed" --out "$out" ;;
    accumulate) "$python" tb/unit/accumulate_golden.py "$out" -n $n --seed "$seed" ;;
    weight) "$python" tb/unit/weight_golden.py "$out" -n $n --seed "$seed" ;;
  esac
}

# one testbench: golden values, build, run
run_test() {
  local work=$build/$test list=${test}_files files plusargs parameters=""
  files=${!list:-}
  if [ -z "$files" ]; then
    echo "no such test"
    return 1
  fi
  files="$files tb/unit/${test}_tb.sv"
  mkdir -p "$work"

  golden "$work/vectors" > "$work/golden.log" 2>&1 || {
    echo "golden values failed, see $work/golden.log"
    return 1
  }
  case $test in
    channelizer|xspec) plusargs=+vectors=$work/vectors ;;
    accumulate|weight) plusargs=+cases=$work/vectors ;;
    *) plusargs= ;;
  esac

  case $test in
    err_stream|regs) ;;
    *) parameters=-GN=$n ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= $parameters \
    --top-module "${test}_tb" --Mdir "$work/obj" -o "${test}_tb" $files $VERILATOR_FLAGS \
    > "$work/build.log" 2>&1 || {
    echo "build failed, see $work/build.log"
    return 1
  }

  timeout 600 "$work/obj/${test}_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +memory_checks_from_start \
    $plusargs $SIM_ARGS \
    > "$work/run.log" 2>&1
  local status=$?
  grep -E 'ERROR|FAIL|%Error|%Fatal|Assertion' "$work/run.log" | head -n 5
  [ $status -eq 0 ] && grep -q -E 'PASSED$|: [0-9]+ checks passed$' "$work/run.log"
}

# The FFT test builds and checks itself.
run_fft() {
  local size=$1
  "$python" tb/unit/fft_check.py --sizes "$size" --seed "$seed" --build "$build/fft" > "$build/fft/n$size.log" 2>&1
  local status=$?
  grep -E 'rror|FAIL' "$build/fft/n$size.log" | head -n 5
  return $status
}

cd "$root"
mkdir -p "$build/fft"
VERILATOR_FLAGS=${VERILATOR_FLAGS:-}
SIM_ARGS=${SIM_ARGS:-}
passed=0
failed=0
begin=$(date +%s)
for test in $tests; do
  start=$(date +%s)
  case $test in
    fft) label="fft N=256"; details=$(run_fft 256) ;;
    fft64) label="fft N=64"; details=$(run_fft 64) ;;
    err_stream|regs) label=$test; details=$(run_test) ;;
    *) label="$test N=$n"; details=$(run_test) ;;
  esac
  if [ $? -eq 0 ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %-4s %4d s\n' "$label" "$result" $(( $(date +%s) - start ))
  if [ $result = FAIL ] && [ -n "$details" ]; then
    echo "$details" | sed 's/^/    /'
  fi
done
echo "all tests: $(( $(date +%s) - begin )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
