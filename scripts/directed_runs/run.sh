#!/bin/bash
# Every run of the extra benches that a sign-off configuration includes, in the simulator.
# The sign-off counts these runs for coverage and mutants but does not judge them as a
# bench, so this does. Each run gets the design's sources, its defines and its first
# clock's period, as the sign-off gives them, or with NETLIST set the kit's cell models,
# the macro models and that netlist in place of the RTL.
# Environment: SIM (the simulator command; SIM_NETLIST for a netlist), CONFIG, OUT (folder for the logs), NETLIST
# (optional), PERIOD_NS (optional: the period in ns in place of the first clock's).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/directed_runs}
mkdir -p "$out"
out=$(cd "$out" && pwd)

view=rtl
if [ -n "${NETLIST:-}" ]; then
  view=netlist
  if [ ! -r "$NETLIST" ]; then
    echo "directed_runs: netlist FAIL: can't read $NETLIST"
    exit 1
  fi
  "$root/scripts/scan_flush/cell_models.sh" "$out/cells" || { echo "directed_runs: netlist FAIL: no cell models"; exit 1; }
  SIM=${SIM_NETLIST:-}
fi
if [ -z "${SIM:-}" ] || [ -z "${CONFIG:-}" ]; then
  echo "directed_runs: $view FAIL: set SIM and CONFIG"
  exit 1
fi

# Benches, sources and runs from the configuration and its includes
runs=$out/runs.txt
rm -f "$out"/*.f "$runs"
(cd "$root" && python3 - "$CONFIG" "$out" "$runs" "${NETLIST:-}" "${PERIOD_NS:-}") <<'PY' || { echo "directed_runs: $view FAIL: can't read the extra benches of $CONFIG"; exit 1; }
import json, os, sys, tomllib
config, out, runs, netlist, period_ns = sys.argv[1:]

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
sources = design["files"]
if netlist:
    cells = sorted(os.path.join(out, "cells", name) for name in os.listdir(os.path.join(out, "cells")))
    sources = cells + [netlist]
for source in sources + [name for bench in benches for name in bench["files"]]:
    if not os.path.isfile(source):
        sys.exit(f"missing source {source}")
period = float(period_ns) if period_ns else design["clocks"][0]["period_ns"]
defines = dict(design.get("defines") or {})
with open(runs, "w") as listing:
    for number, bench in enumerate(benches):
        files = f"{out}/bench{number}.f"
        with open(files, "w") as stream:
            stream.write("".join(f"+incdir+{name}\n" for name in (design.get("inc") or []) + (bench.get("inc") or [])))
            stream.write("".join(f"+define+{name}={value}\n" for name, value in {**defines, **(bench.get("defines") or {})}.items()))
            stream.write("\n".join(sources + bench["files"]) + "\n")
        for plusargs in bench["plusargs"]:
            listing.write(f"{files}\t{bench['top']}\t{plusargs} +period_ns={period}\n")
PY
count=$(wc -l < "$runs")
echo "directed_runs: $view $count runs of the extra benches of $CONFIG"

status=0
passed=0
while IFS=$'\t' read -r files top plusargs; do
  name=$(echo "${plusargs% +period_ns=*}" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '=,' '__').log
  (cd "$root" && $SIM -f "$files" --top "$top" $plusargs) > "$log" 2>&1
  code=$?
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "directed_runs: $view $name PASS"
    passed=$((passed + 1))
  else
    echo "directed_runs: $view $name FAIL (exit $code, last line '$last', log $log)"
    grep -m 3 "BENCH FAIL" "$log" | sed "s/^/directed_runs: $view   /"
    status=1
  fi
done < "$runs"

echo "directed_runs: $view $passed of $count runs passed $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
