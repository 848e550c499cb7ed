#!/bin/bash
# Scan flush of a stitched netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/scan_flush}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${SIM:-}" ] || [ -z "${NETLIST:-}" ]; then
  echo "scan_flush: FAIL: set SIM and NETLIST"
  exit 1
fi
if [ ! -r "$NETLIST" ]; then
  echo "scan_flush: FAIL: can't read $NETLIST"
  exit 1
fi

# Top and defines of the grade
# The bench takes the top's name from GMC_TOP, so a TOP that the defines don't
# name would not match the netlist.
top=${TOP:-gmc}
define_args=()
named_top=gmc
for word in ${DEFINES:-}; do
  case $word in
    ?*=*) ;;
    *) echo "scan_flush: FAIL: define '$word' is not NAME=VALUE"; exit 1 ;;
  esac
  define_args+=(-D "$word")
  [ "${word%%=*}" = GMC_TOP ] && named_top=${word#*=}
done
if [ "$named_top" != "$top" ]; then
  echo "scan_flush: FAIL: TOP is $top but the defines name $named_top"
  exit 1
fi
echo "scan_flush: $top, netlist $NETLIST, defines ${DEFINES:-none}"

# Chains from the netlist
"$root/scripts/scan_flush/cell_models.sh" "$out/cells" || { echo "scan_flush: FAIL: no cell models"; exit 1; }
python3 "$root/scripts/scan_flush/trace_chains.py" "$NETLIST" --top "$top" --include "$out/chains.svh" \
  --models "$out"/cells/*.v "$root"/tb/models/fakeram_*.sv \
  || { echo "scan_flush: FAIL: the chain trace failed"; exit 1; }

# Shift simulation
ls "$out"/cells/*.v > "$out/files.f"
echo "$NETLIST" >> "$out/files.f"
echo "$root/tb/models/fakeram_256x128.sv" >> "$out/files.f"
echo "$root/tb/models/fakeram_256x64.sv" >> "$out/files.f"
echo "$root/scripts/scan_flush/scan_flush_tb.sv" >> "$out/files.f"
(cd "$out" && $SIM -f files.f "${define_args[@]}" -I "$out" --top scan_flush_tb) > "$out/sim.log" 2>&1
code=$?
sed -n '/^chain/,/^scan_flush:/p' "$out/sim.log" | grep -v "^scan_flush:"
if [ $code -eq 0 ] && grep -q "^scan_flush: PASS" "$out/sim.log"; then
  grep "^scan_flush: PASS" "$out/sim.log"
  exit 0
fi
echo "scan_flush: FAIL (exit $code, log $out/sim.log)"
grep -m 5 "rror" "$out/sim.log"
exit 1
