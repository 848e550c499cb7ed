#!/bin/bash
# Four-state reset check, on the RTL or on a stitched netlist (NETLIST)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/xreset}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${SIM:-}" ]; then
  echo "xreset: FAIL: set SIM to the simulator command"
  exit 1
fi

# Top and defines of the grade
# The bench takes the top's name from GMC_TOP, so a TOP that the defines don't
# name would check another design.
top=${TOP:-gmc}
design=${DESIGN:-design.json}
case $design in
  /*) ;;
  *) design=$root/$design ;;
esac
define_args=()
named_top=gmc
for word in ${DEFINES:-}; do
  case $word in
    ?*=*) ;;
    *) echo "xreset: FAIL: define '$word' is not NAME=VALUE"; exit 1 ;;
  esac
  define_args+=(-D "$word")
  [ "${word%%=*}" = GMC_TOP ] && named_top=${word#*=}
done
if [ "$named_top" != "$top" ]; then
  echo "xreset: FAIL: TOP is $top but the defines name $named_top"
  exit 1
fi

# Sources
# A netlist runs on the kit's cell models, as in the scan flush.
files=$out/files.f
: > "$files"
if [ -n "${NETLIST:-}" ]; then
  if ! grep -q "^module $top\b" "$NETLIST"; then
    echo "xreset: FAIL: $NETLIST has no module $top"
    exit 1
  fi
  cells=$out/cells
  "$root/scripts/scan_flush/cell_models.sh" "$cells" || { echo "xreset: FAIL: no cell models"; exit 1; }
  ls "$cells"/*.v >> "$files"
  echo "$NETLIST" >> "$files"
  echo "xreset: $top, netlist $NETLIST, defines ${DEFINES:-none}"
else
  python3 - "$design" "$top" "${DEFINES:-}" "$root" >> "$files" <<'PY' || { echo "xreset: FAIL: can't take the RTL of $top from $design"; exit 1; }
import json, os, sys
path, top, defines, root = sys.argv[1:]
design = json.load(open(path))
if design["top"] != top:
    sys.exit(f"{path} has top {design['top']}, not {top}")
named = sorted(f"{name}={value}" for name, value in (design["bench"].get("defines") or {}).items())
if named != sorted(defines.split()):
    sys.exit(f"{path} has the bench defines '{' '.join(named)}', not '{defines}'")
print("\n".join(f"+incdir+{os.path.join(root, name)}" for name in design.get("inc") or []))
print("\n".join(os.path.join(root, name) for name in design["files"]))
PY
  echo "$root/tb/models/ICGx1_ASAP7_75t_L.sv" >> "$files"
  echo "$root/tb/models/AO22x1_ASAP7_75t_L.sv" >> "$files"
  echo "xreset: $top, RTL of ${DESIGN:-design.json}, defines ${DEFINES:-none}"
fi
echo "$root/tb/models/fakeram_256x128.sv" >> "$files"
echo "$root/tb/models/fakeram_256x64.sv" >> "$files"
echo "$root/scripts/xreset/gmc_xreset_tb.sv" >> "$files"

# In functional mode (scan_en and test_mode low) every output must be known from two
# edges after its reset ends, with two exceptions. map_out_tdata is data, which counts
# only while map_out_tvalid is high. Each scan_out is driven from the last flop of its
# chain, often a data register without reset, so it may stay X, but it is never Z.
echo "xreset: every output known after reset, but map_out_tdata (data) and scan_out (X allowed, never Z)"

# Two release orders: the pixel reset ends first (minimum lengths), or last
status=0
for order in pix_first pix_last; do
  plusarg=""
  [ "$order" = pix_last ] && plusarg=+pix_last
  log=$out/$order.log
  (cd "$out" && $SIM -f "$files" "${define_args[@]}" --top gmc_xreset_tb $plusarg) > "$log" 2>&1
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
