#!/usr/bin/env bash
# Survivors of the sign-off's mutant check, each proved equivalent or killed again by a unit or
# block testbench: tests/mutants/run.sh. MUTANT_PATCHES names another folder of patches.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
patches=$(realpath "${MUTANT_PATCHES:-tests/mutants}")
work=${BUILD_DIR:-$root/build}/mutant-proofs
passed=0
failed=0

# One copy of the sources for every mutant, since rtl/ may change during the run
rm -rf "$work"
mkdir -p "$work/original"
cp -r rtl "$work/original/rtl"
cp -r tb "$work/original/tb"

# the original copy with one patch applied
mutate() {
  local name=$1
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  cp -r "$work/original/rtl" "$work/original/tb" "$work/$name/"
  patch --quiet --no-backup-if-mismatch -d "$work/$name" -p1 < "$patches/$name.patch" > "$work/$name/patch.log" 2>&1
}

result() {
  local name=$1 outcome=$2 detail=$3
  printf '%-30s %-4s %s\n' "$name" "$outcome" "$detail"
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# prove NAME TOP WORDS..: the mutated copy is equivalent to the original at module TOP
prove() {
  local name=$1 top=$2 start=$SECONDS
  shift 2
  if ! mutate "$name"; then
    result "$name" FAIL "patch does not apply: $(head -n 1 "$work/$name/patch.log")"
    return
  fi
  if tools/mutant_equivalence.sh "$work/$name/proof" "$top" "$work/original/rtl" "$work/$name/rtl" "$@" \
      > "$work/$name/proof.log" 2>&1; then
    result "$name" pass "equivalent at $top, $((SECONDS - start)) s"
  else
    result "$name" FAIL "not proved at $top, $((SECONDS - start)) s"
    sed 's/^/    /' "$work/$name/proof.log" | tail -n 10
  fi
}

# killed_by NAME TEST CHECK: the unit testbench TEST fails on the mutated copy, at its check CHECK
killed_by() {
  local name=$1 test=$2 check=$3 start=$SECONDS
  if ! mutate "$name"; then
    result "$name" FAIL "patch does not apply: $(head -n 1 "$work/$name/patch.log")"
    return
  fi
  BUILD_DIR=$work/$name/build "$work/$name/tb/unit/run.sh" "$test" > "$work/$name/unit.log" 2>&1
  if [ $? -ne 0 ] && grep -q "FAIL $check:" "$work/$name/unit.log"; then
    result "$name" pass "killed by ${test}_tb, check '$check', $((SECONDS - start)) s"
  else
    result "$name" FAIL "not killed by ${test}_tb at check '$check'"
    sed 's/^/    /' "$work/$name/unit.log" | tail -n 5
  fi
}

# killed_by_switch NAME CHECK: the clock switch testbench fails on the mutated copy with the
# message CHECK
killed_by_switch() {
  local name=$1 check=$2 start=$SECONDS
  if ! mutate "$name"; then
    result "$name" FAIL "patch does not apply: $(head -n 1 "$work/$name/patch.log")"
    return
  fi
  TEST_BUILD=$work/$name/build "$work/$name/tb/run_clock_switch.sh" verilator 1 > "$work/$name/switch.log" 2>&1
  if [ $? -ne 0 ] && grep -qF ": $check" "$work/$name/switch.log"; then
    result "$name" pass "killed by clock_switch_tb, check '$check', $((SECONDS - start)) s"
  else
    result "$name" FAIL "not killed by clock_switch_tb at check '$check'"
    sed 's/^/    /' "$work/$name/switch.log" | tail -n 5
  fi
}

prove weight_sum_high_addend_load mpt_weight_sum clock=clk reset=rst_n
prove accumulate_im0_rw_en mpt_accumulate clock=clk reset=rst_n held=scan_en \
  model=tests/mutants/sram_read_model.sv box=sram_storage
killed_by capture_sample_valid_reset sequencer "core reset"
killed_by_switch clock_switch_waived_a "core reset while clk_out waits for clk_a"
prove regs_core_is_bank mpt_regs_port_rules clock=clk reset=rst_reg_n reset=rst_n \
  wrapper=tests/mutants/regs_port_rules.sv unset=coupled

echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
