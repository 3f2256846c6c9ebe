#!/bin/sh
# Poppy run of a testbench on a gate netlist: tools/simulate_netlist.sh FILES.f TOP SEED [+PLUSARG ...]
# Without SDF the kit's cell models carry specify blocks whose checks have no delays to work
# with, so they are turned off. With SDF=FILE, SDF_SCOPE=INSTANCE and SDF_DELAYS=min|max the
# delays are annotated, every entry of the file must land, and the timing checks report to
# VIOLATIONS as lines of time (ns), instance and check, with the scope taken off.
set -e

if [ -z "$SDF" ]; then
  exec "$(dirname "$0")/simulate.sh" "$@" -nospecify
fi

files=$1
top=$2
seed=$3
shift 3
log=$(mktemp)
report=$(mktemp)
trap 'rm -f "$log" "$report"' EXIT

# Notifiers rest, so a violation is reported without driving the flop to X.
status=0
"$(dirname "$0")/simulate.sh" "$files" "$top" "$seed" "$@" -sdf "${SDF_DELAYS:-max}:$SDF_SCOPE=$SDF" \
  -tchk_report "$report" > "$log" 2>&1 || status=$?
cat "$log"

# every cell, path, wire and check of the file annotated
line=$(grep "^\[sdf\] " "$log" || true)
if [ -z "$line" ]; then
  echo "annotation: no report"
  exit 1
fi
echo "$line" | awk '
  {
    ok = 1
    if (!match($0, /cells [0-9]+\/[0-9]+ matched \(0 not found, 0 CELLTYPE mismatch\)/)) ok = 0
    split(substr($0, RSTART + 6), cells, /[\/ ]/)
    if (cells[1] != cells[2]) ok = 0
    n = split("IOPATH TIMINGCHECK", kinds, " ")
    for (i = 1; i <= n; i++) {
      if (!match($0, kinds[i] " [0-9]+ \\([0-9]+ applied")) { ok = 0; continue }
      split(substr($0, RSTART + length(kinds[i]) + 1), count, /[ (]+/)
      total[i] = count[1]; applied[i] = count[2]
      if (count[1] != count[2]) ok = 0
    }
    if (!match($0, /INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\)/)) ok = 0
    split(substr($0, RSTART + 18), wires, /[ (]+/)
    if (wires[1] != wires[2]) ok = 0
    if (!match($0, /skipped constructs 0; parse errors 0/)) ok = 0
    printf "annotation: cells %s of %s, paths %s of %s, wires %s of %s, checks %s of %s\n", \
      cells[1], cells[2], applied[1], total[1], wires[2], wires[1], applied[2], total[2]
    exit !ok
  }' || { echo "annotation: incomplete"; exit 1; }

if [ -n "$VIOLATIONS" ]; then
  grep -q "^\[tchk\] timing checks (report-only, unit 1fs)" "$log" || { echo "timing checks: no report in fs"; exit 1; }
  awk -F '\t' -v scope="$SDF_SCOPE." 'NR > 1 {
    instance = $2
    if (index(instance, scope) == 1) instance = substr(instance, length(scope) + 1)
    printf "%.3f %s %s\n", $1 / 1e6, instance, $4
  }' "$report" > "$VIOLATIONS"
fi
exit $status
