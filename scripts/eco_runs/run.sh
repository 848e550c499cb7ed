#!/bin/bash
# Every run of the extra benches that a sign-off configuration includes, in the simulator.
# The sign-off counts these runs for coverage and mutants but does not judge them as a
# bench, so this does. Each run gets the design's sources, its defines and its first
# clock's period, as the sign-off gives them.
# Environment: SIM (the simulator command), CONFIG, OUT (folder for the logs).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/eco_runs}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${SIM:-}" ] || [ -z "${CONFIG:-}" ]; then
  echo "eco_runs: FAIL: set SIM and CONFIG"
  exit 1
fi

# Benches, sources and runs from the configuration and its includes
runs=$out/runs.txt
rm -f "$out"/*.f "$runs"
(cd "$root" && python3 - "$CONFIG" "$out" "$runs") <<'PY' || { echo "eco_runs: FAIL: can't read the extra benches of $CONFIG"; exit 1; }
import json, os, sys, tomllib
config, out, runs = sys.argv[1:]

def load(path, seen):
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    included = data.get("include") or []
    included = [included] if isinstance(included, str) else included
    tables = [data]
    for name in included:
        tables += load(name, seen)
    return tables

tables = load(config, set())
design_path = next((table["design"] for table in tables if "design" in table), None)
if not design_path:
    sys.exit(f"{config} names no design description")
design = json.load(open(design_path))
benches = [bench for table in tables for bench in table.get("extra_bench") or []]
if not benches:
    sys.exit(f"{config} includes no extra bench")
for source in design["files"] + [name for bench in benches for name in bench["files"]]:
    if not os.path.isfile(source):
        sys.exit(f"missing source {source}; make eco-source writes the patched copy")
period = design["clocks"][0]["period_ns"]
defines = dict(design.get("defines") or {})
with open(runs, "w") as listing:
    for number, bench in enumerate(benches):
        files = f"{out}/bench{number}.f"
        with open(files, "w") as stream:
            stream.write("".join(f"+incdir+{name}\n" for name in (design.get("inc") or []) + (bench.get("inc") or [])))
            stream.write("".join(f"+define+{name}={value}\n" for name, value in {**defines, **(bench.get("defines") or {})}.items()))
            stream.write("\n".join(design["files"] + bench["files"]) + "\n")
        for plusargs in bench["plusargs"]:
            listing.write(f"{files}\t{bench['top']}\t{plusargs} +period_ns={period}\n")
PY
count=$(wc -l < "$runs")
echo "eco_runs: $count runs of the extra benches of $CONFIG"

status=0
passed=0
while IFS=$'\t' read -r files top plusargs; do
  name=$(echo "${plusargs% +period_ns=*}" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '=,' '__').log
  (cd "$root" && $SIM -f "$files" --top "$top" $plusargs) > "$log" 2>&1
  code=$?
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "eco_runs: $name PASS"
    passed=$((passed + 1))
  else
    echo "eco_runs: $name FAIL (exit $code, last line '$last', log $log)"
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/eco_runs:   /'
    status=1
  fi
done < "$runs"

echo "eco_runs: $passed of $count runs passed $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
