#!/bin/bash
# Four-state reset check, on the RTL or on a netlist (NETLIST)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/xreset}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${SIM:-}" ]; then
  echo "xreset: FAIL: set SIM to the simulator command"
  exit 1
fi

# Sources
files=$out/files.f
: > "$files"
if [ -n "${NETLIST:-}" ]; then
  cells=$out/cells
  "$root/scripts/scan_flush/cell_models.sh" "$cells" || { echo "xreset: FAIL: no cell models"; exit 1; }
  ls "$cells"/*.v >> "$files"
  echo "$NETLIST" >> "$files"
else
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" | sed "s|^|$root/|" >> "$files" \
    || { echo "xreset: FAIL: can't read design.json"; exit 1; }
  echo "$root/tb/models/ICGx1_ASAP7_75t_L.sv" >> "$files"
  echo "$root/tb/models/AO22x1_ASAP7_75t_L.sv" >> "$files"
fi
echo "$root/tb/models/fakeram_256x128.sv" >> "$files"
echo "$root/tb/models/fakeram_256x64.sv" >> "$files"
echo "$root/scripts/xreset/gmc_xreset_tb.sv" >> "$files"

# Two release orders: the pixel reset ends first (minimum lengths), or last
status=0
for order in pix_first pix_last; do
  plusarg=""
  [ "$order" = pix_last ] && plusarg=+pix_last
  log=$out/$order.log
  (cd "$out" && $SIM -f "$files" --top gmc_xreset_tb $plusarg) > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^xreset: PASS" "$log"; then
    echo "xreset: $order $(grep '^xreset: PASS' "$log" | sed 's/^xreset: //')"
  else
    echo "xreset: $order FAIL (exit $code, log $log)"
    grep -m 10 "xreset:\|rror" "$log"
    status=1
  fi
done
exit $status
