#!/usr/bin/env bash
# Equivalence of a mutated RTL copy to the original:
#   tools/mutant_equivalence.sh WORK TOP ORIGINAL_DIR MUTANT_DIR [clock=N] [reset=N] [held=N] [model=FILE box=MODULE]
#     [wrapper=FILE] [unset=coupled]
# Resets are active low and held inputs are tied to 0. A wrapper is read into both designs
# as it stands, and TOP may name it. Exit 0 only for a proof.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$1"
work=$(realpath "$1")
top=$2
original=$(realpath "$3")
mutant=$(realpath "$4")
shift 4
threads=${MUTANT_THREADS:-2}

clocks=()
resets=()
held=()
model=""
wrappers=()
boxes=()
unset=fixed
for word in "$@"; do
  case $word in
    clock=*) clocks+=("${word#clock=}") ;;
    reset=*) resets+=("${word#reset=}: 0") ;;
    held=*) held+=("${word#held=}: 0") ;;
    model=*) model=$(realpath "${word#model=}") ;;
    box=*) boxes+=(--blackbox "${word#box=}") ;;
    wrapper=*) wrappers+=("$(realpath "${word#wrapper=}")") ;;
    unset=*) unset=${word#unset=} ;;
    *) echo "unknown word: $word" >&2; exit 2 ;;
  esac
done
if [ ${#clocks[@]} -eq 0 ] || [ ${#resets[@]} -eq 0 ]; then
  echo "a clock and a reset are needed" >&2
  exit 2
fi

# The memory is a cell of the kit's Liberty, unless a model stands in for it. A model leaves
# read data unknown outside a read, and the mutant may return any value there.
cell_lib=$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
lib_files=("$cell_lib")
models=()
golden_x=free
if [ -n "$model" ]; then
  models=("$model")
  golden_x=dont_care
else
  lib_files+=("$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")")
fi
libs=()
for file in "${lib_files[@]}"; do
  libs+=(--lib "$file")
done
job_libs=$(printf "'%s', " "${lib_files[@]}")
job_libs=${job_libs%, }

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the resolved work folder and reads everything from inputs/ below it.
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs"

# reference of the original and the bit-level stage of the mutant
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" --threads "$threads" --findings "$inputs/ref.findings" \
  -o "$inputs/ref.v" "$original"/*.sv "${models[@]}" "${wrappers[@]}" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
grep -v -E '^(wire|memory|module|file|warning|box) ' "$inputs/ref.findings" | sed 's/^/reference finding: /' || true

gatesyn --top "$top" "${libs[@]}" "${boxes[@]}" --registers keep --threads "$threads" \
  --dump blast="$inputs/mutant.gates.v" --stop-after blast "$mutant"/*.sv "${models[@]}" "${wrappers[@]}" > "$work/stage.log" 2>&1 \
  || { tail -20 "$work/stage.log"; exit 1; }
[ -s "$inputs/mutant.gates.v" ] || { echo "no bit-level stage written" >&2; exit 1; }

join() {
  local out
  out=$(printf '%s, ' "$@")
  echo "${out%, }"
}

# job from the template
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$job_libs|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CLOCKS@|$(join "${clocks[@]}")|" -e "s|@RESETS@|$(join "${resets[@]}")|" \
  -e "s|@HELD@|$(join "${held[@]}")|" -e "s|@THREADS@|$threads|" -e "s|@UNSET@|$unset|" \
  tools/mutant_equivalence.yaml > "$work/proof.yaml"

start=$SECONDS
result=0
(cd "$work" && eqcheck --config proof.yaml > proof.out 2>&1) || result=$?
verdict=$(grep -o 'Verdict: [^:]*' "$work/proof.out" | tail -n 1 || true)
echo "$top: ${verdict:-no verdict, exit $result}, $((SECONDS - start)) s"
if [ "$result" -ne 0 ]; then
  grep -E 'diagnosis|Verdict' "$work/proof.out" | cut -c1-400 | tail -n 8
fi
exit "$result"
