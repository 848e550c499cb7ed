#!/bin/bash
# Every run of the testbench at a chosen pixel clock period, in the simulator.
# The sign-off runs the bench at the design description's first clock (943 ps), and
# the 1.15 GHz grade's power workload alone at 870 ps; this runs all of them at the
# grade's period. The bench is the locked one, with its runs from design.json.
# Environment: SIM (the simulator command), PERIOD_NS, OUT (folder for the logs).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/bench_period}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${SIM:-}" ] || [ -z "${PERIOD_NS:-}" ]; then
  echo "bench_period: FAIL: set SIM and PERIOD_NS"
  exit 1
fi

# Sources and runs from the design description
files=$out/files.f
runs=$out/runs.txt
python3 - "$root/design.json" "$files" "$runs" <<'PY' || { echo "bench_period: FAIL: can't read design.json"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(sys.argv[2], "w") as stream:
    stream.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(sys.argv[3], "w") as stream:
    stream.write(bench["top"] + "\n")
    stream.write("\n".join(bench["plusargs"]) + "\n")
PY
top=$(head -1 "$runs")
count=$(($(wc -l < "$runs") - 1))
if [ "$count" -lt 1 ]; then
  echo "bench_period: FAIL: design.json lists no bench run"
  exit 1
fi

status=0
passed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  # The period comes first: the bench takes the first +period_ns it is given.
  (cd "$root" && $SIM -f "$files" --top "$top" +period_ns=$PERIOD_NS $plusargs) > "$log" 2>&1
  code=$?
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench_period: $name PASS"
    passed=$((passed + 1))
  else
    echo "bench_period: $name FAIL (exit $code, last line '$last', log $log)"
    status=1
  fi
done < <(tail -n +2 "$runs")

echo "bench_period: $passed of $count runs passed at $PERIOD_NS ns $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
