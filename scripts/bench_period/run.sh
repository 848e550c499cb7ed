#!/bin/bash
# Every run of the testbench at a chosen pixel clock period, in the simulator.
# The sign-off runs the bench at the design description's first clock; this runs
# all of its runs at the grade's period. Sources, runs and defines come from the
# grade's design description (DESIGN, by default design.json).
# Environment: SIM (the simulator command), PERIOD_NS, DESIGN, TOP, OUT (folder for the logs).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/bench_period}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${SIM:-}" ] || [ -z "${PERIOD_NS:-}" ]; then
  echo "bench_period: FAIL: set SIM and PERIOD_NS"
  exit 1
fi
design=${DESIGN:-design.json}
case $design in
  /*) ;;
  *) design=$root/$design ;;
esac

# Sources, defines and runs from the design description
# The bench's own defines name the top and its lanes. They must name the
# description's top (and TOP, where it is set) and repeat any defines of the design.
files=$out/files.f
defines=$out/defines.txt
runs=$out/runs.txt
python3 - "$design" "${TOP:-}" "$files" "$defines" "$runs" <<'PY' || { echo "bench_period: FAIL: can't read the bench of $design"; exit 1; }
import json, sys
path, top, files, defines, runs = sys.argv[1:]
design = json.load(open(path))
bench = design["bench"]
bench_defines = bench.get("defines") or {}
if top and design["top"] != top:
    sys.exit(f"{path} has top {design['top']}, not {top}")
if bench_defines.get("GMC_TOP", "gmc") != design["top"]:
    sys.exit(f"the bench of {path} builds {bench_defines.get('GMC_TOP', 'gmc')}, not {design['top']}")
for name, value in (design.get("defines") or {}).items():
    if bench_defines.get(name) != value:
        sys.exit(f"the bench of {path} has {name}={bench_defines.get(name)}, the design {name}={value}")
with open(files, "w") as stream:
    stream.write("".join(f"+incdir+{name}\n" for name in design.get("inc") or []))
    stream.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(defines, "w") as stream:
    stream.write("".join(f"{name}={value}\n" for name, value in bench_defines.items()))
with open(runs, "w") as stream:
    stream.write(bench["top"] + "\n")
    stream.write("\n".join(bench["plusargs"]) + "\n")
PY
define_args=()
while read -r word; do
  define_args+=(-D "$word")
done < "$defines"
top=$(head -1 "$runs")
count=$(($(wc -l < "$runs") - 1))
if [ "$count" -lt 1 ]; then
  echo "bench_period: FAIL: $design lists no bench run"
  exit 1
fi
shown=$(paste -sd ' ' "$defines")
echo "bench_period: bench of ${DESIGN:-design.json}, defines ${shown:-none}"

status=0
passed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  # The period comes first: the bench takes the first +period_ns it is given.
  (cd "$root" && $SIM -f "$files" "${define_args[@]}" --top "$top" +period_ns=$PERIOD_NS $plusargs) > "$log" 2>&1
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
