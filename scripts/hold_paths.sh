#!/bin/bash
# Hold buffers of a final layout by class, then by the paths that need them
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-}
if [ -z "$build" ] || [ ! -r "$build/final.def" ]; then
  echo "hold_paths: FAIL: usage: scripts/hold_paths.sh BUILD_FOLDER, which must hold final.def"
  exit 1
fi
for file in final_fast.spef final_func.sdc final_shift.sdc; do
  if [ ! -r "$build/$file" ]; then
    echo "hold_paths: FAIL: $build/$file is missing"
    exit 1
  fi
done
out=${OUT:-$build/checks/hold_paths}
mkdir -p "$out"
layout_tool="openroad -exit -no_splash -threads ${THREADS:-4}"

# Classes of every hold buffer
DEF=$build/final.def NAMES_OUT=$out/names.txt $layout_tool "$root/scripts/hold_buffers.tcl" > "$out/classes.log" 2>&1 \
  || { grep "^hold_buffers:" "$out/classes.log"; exit 1; }
grep "^hold_buffers:" "$out/classes.log"

# Paths at the fast corner
# A buffer goes to the first of these runs in which a worst path needs it: func
# mode within the tree stage's margin, then shift mode, then func mode with
# any slack, which leaves the buffers that no margin explains.
run() {
  local label=$1 sdc=$2 names=$3 margin=$4
  DEF=$build/final.def SPEF=$build/final_fast.spef SDC=$build/$sdc NAMES=$out/$names MARGIN=$margin \
    OUT=$out/$label.tsv REST=$out/$label.rest $layout_tool "$root/scripts/hold_paths.tcl" > "$out/$label.log" 2>&1
  local status=$?
  grep "^hold_paths\|^  " "$out/$label.log"
  return $status
}
names=names.txt
for step in "func final_func.sdc 15" "shift final_shift.sdc 15" "over final_func.sdc 1000000"; do
  set -- $step
  if [ ! -s "$out/$names" ]; then
    break
  fi
  run "$1" "$2" "$names" "$3" || exit 1
  names=$1.rest
done
left=0
[ -s "$out/$names" ] && left=$(wc -l < "$out/$names")
echo "hold_paths: $left buffers lie on no endpoint's worst hold path; tables in $out"
