#!/usr/bin/env bash
# Equivalence of netlists to the RTL: tools/equivalence.sh WORK NAME=NETLIST ...
# RTL, NETLIST, SRAM_LIB and TECH_LEF come from the Makefile.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$1"
work=$(realpath "$1")
shift
threads=${THREADS:-4}
cell_lib=$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
sram_lib=$(realpath "$SRAM_LIB")

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the resolved work folder and reads everything from inputs/ below it.
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs"

# inner stages of the flow's own synthesis, which guide the proofs
THREADS=$threads gatesyn tools/synth_stages.tcl "$inputs/stages" "$inputs/synth" flat $RTL > "$work/stages.log" 2>&1 \
  || { tail -20 "$work/stages.log"; exit 1; }
if ! cmp -s "$inputs/synth/mpt_top.v" "$NETLIST"; then
  echo "$NETLIST differs from a synthesis of the current sources; run make synth" >&2
  exit 1
fi

# reference without the scan outputs, which the RTL ties off
gatesyn ref --top mpt_top --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out --threads "$threads" \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" $RTL > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
grep -v -E '^(wire|memory|module|file|warning) ' "$inputs/ref.findings" | sed 's/^/reference finding: /' || true

# one job for each netlist
status=0
for pair in "$@"; do
  name=${pair%%=*}
  netlist=${pair#*=}
  python3 scripts/netlist.py drop-output "$netlist" "$inputs/$name.v" scan_out
  sed -e "s|@NAME@|$name|g" -e "s|@CELL_LIB@|$cell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" -e "s|@THREADS@|$threads|" \
    tools/equivalence.yaml > "$work/$name.yaml"

  start=$SECONDS
  result=0
  (cd "$work" && eqcheck --config "$name.yaml" > "$name.out" 2>&1) || result=$?
  verdict=$(grep -o 'Verdict: [^:]*' "$work/$name.out" | tail -n 1 || true)
  echo "$name: ${verdict:-no verdict, exit $result}, $((SECONDS - start)) s"
  if [ "$result" -ne 0 ]; then
    tail -n 20 "$work/$name.out"
    status=1
  fi
done
exit $status
