#!/bin/bash
# Every bench run and directed run of the sign-off configurations, each from several random start states of the top.
# Environment: SIM and SIM_START (a simulator that builds and runs in one command, and its options for a random
# start), or BUILD and RUN_START (a simulator that builds an executable, and that executable's options); @SEED@
# and @DUT@ in the start options stand for the seed and the top. SIM_OWN_LINES (pattern of the lines that the
# simulator prints after the bench's last), CONFIGS, SEEDS (count), JOBS, OUT, PERIOD_NS, RUN_LIMIT (seconds).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/random_start}
mkdir -p "$out"
out=$(cd "$out" && pwd)
configs=${CONFIGS:-signoff/gmc.toml signoff/gmc3.toml}
seeds=${SEEDS:-16}
jobs=${JOBS:-4}
limit=${RUN_LIMIT:-900}

if [ -n "${BUILD:-}" ]; then
  start=${RUN_START:-}
elif [ -n "${SIM:-}" ]; then
  start=${SIM_START:-}
else
  echo "random_start: FAIL: set SIM and SIM_START, or BUILD and RUN_START"
  exit 1
fi
if [ -z "$start" ]; then
  echo "random_start: FAIL: no options for a random start"
  exit 1
fi

# Sources, benches and runs of each configuration
runs=$out/runs.txt
rm -rf "$out"/lists "$out"/results "$runs"
mkdir -p "$out"/lists "$out"/results
(cd "$root" && python3 - "$out" "$runs" "${PERIOD_NS:-}" $configs) <<'PY' || { echo "random_start: FAIL: can't read the configurations"; exit 1; }
import json, os, sys, tomllib
out, runs, period_ns, *configs = sys.argv[1:]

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

# Benches with the same sources and top share one list, so that they share a build
lists = {}
with open(runs, "w") as listing:
    for config in configs:
        name = os.path.splitext(os.path.basename(config))[0]
        tables = load(config, set())
        design_path = next((table["design"] for table in tables if "design" in table), None)
        if not design_path:
            sys.exit(f"{config} names no design description")
        design = json.load(open(design_path))
        benches = [("bench", design["bench"])]
        benches += [("directed", bench) for table in tables for bench in table.get("extra_bench") or []]
        period = float(period_ns) if period_ns else design["clocks"][0]["period_ns"]
        defines = dict(design.get("defines") or {})
        for number, (kind, bench) in enumerate(benches):
            for source in design["files"] + bench["files"]:
                if not os.path.isfile(source):
                    sys.exit(f"missing source {source}")
            text = "".join(f"+incdir+{folder}\n" for folder in (design.get("inc") or []) + (bench.get("inc") or []))
            text += "".join(f"+define+{key}={value}\n" for key, value in {**defines, **(bench.get("defines") or {})}.items())
            text += "\n".join(design["files"] + bench["files"]) + "\n"
            files = lists.setdefault((text, bench["top"]), f"{out}/lists/{name}_{number}.f")
            with open(files, "w") as stream:
                stream.write(text)
            for plusargs in bench["plusargs"]:
                listing.write(f"{name}\t{kind}\t{files}\t{bench['top']}\t{design['top']}\t{plusargs} +period_ns={period}\n")
PY

# One build for each bench when the simulator builds first
if [ -n "${BUILD:-}" ]; then
  for files in $(cut -f3 "$runs" | sort -u); do
    top=$(awk -F'\t' -v files="$files" '$3 == files { print $4; exit }' "$runs")
    folder=${files%.f}_build
    rm -rf "$folder"
    if (cd "$root" && $BUILD -f "$files" --top "$top" --Mdir "$folder") > "$folder.log" 2>&1 && [ -x "$folder/V$top" ]; then
      echo "random_start: built $(basename "$files" .f)"
    else
      echo "random_start: build of $(basename "$files" .f) FAIL, log $folder.log"
    fi
  done
fi

run_one() {
  local config=$1 kind=$2 files=$3 top=$4 dut=$5 plusargs=$6 seed=$7
  local name options log code last first verdict began seconds
  name=$(echo "${plusargs% +period_ns=*}" | sed 's/^+//; s/ +/,/g')
  options=$(echo "$start" | sed "s/@SEED@/$seed/g; s/@DUT@/$dut/g")
  log=$out/results/${config}_$(echo "$name" | tr '=,' '__')_start$seed.log
  began=$(date +%s)
  if [ -n "${BUILD:-}" ]; then
    (cd "$root" && timeout "$limit" "${files%.f}_build/V$top" $plusargs $options) > "$log" 2>&1 < /dev/null
  else
    (cd "$root" && timeout "$limit" $SIM -f "$files" --top "$top" $options $plusargs) > "$log" 2>&1 < /dev/null
  fi
  code=$?
  seconds=$(( $(date +%s) - began ))
  last=$(grep -v '^\s*$' "$log" | grep -v -E "${SIM_OWN_LINES:-^\s*$}" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict="PASS (${seconds} s)"
  else
    [ $code -eq 124 ] && last="stopped after $limit s"
    first=$(grep -m 1 -E 'BENCH FAIL|[Ee]rror|[Aa]ssert|[Ff]atal' "$log")
    verdict="FAIL (exit $code, ${seconds} s, first '${first:-$last}', log $log)"
  fi
  echo "random_start: $config $kind $name start $seed $verdict" | tee "${log%.log}.txt"
}

# Runs, at most JOBS at a time
count=0
running=0
while IFS=$'\t' read -r config kind files top dut plusargs; do
  for seed in $(seq 1 "$seeds"); do
    run_one "$config" "$kind" "$files" "$top" "$dut" "$plusargs" "$seed" &
    count=$((count + 1))
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done < "$runs"
wait

# Counts by configuration and bench
passed=$(cat "$out"/results/*.txt 2>/dev/null | grep -c ' PASS (')
for config in $(cut -f1 "$runs" | sort -u); do
  for kind in bench directed; do
    total=$(cat "$out"/results/*.txt | grep -c "^random_start: $config $kind ")
    [ "$total" -eq 0 ] && continue
    good=$(cat "$out"/results/*.txt | grep "^random_start: $config $kind " | grep -c ' PASS (')
    echo "random_start: $config $kind $good of $total runs passed"
  done
done

status=$([ "$passed" -eq "$count" ] && [ "$count" -gt 0 ] && echo PASS || echo FAIL)
echo "random_start: $passed of $count runs passed, each from $seeds start states $status"
[ "$status" = PASS ]
