#!/bin/bash
# The kit's cell models, copied for each threshold flavour (it ships RVT names only)
set -eu

out=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out"/*.v

# The primitives are declared once, ahead of every cell
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$file" .v)
  for flavour in L SL R; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e '/^primitive/,/^endprimitive/d' \
      "$file" > "$out/${name/RVT/${flavour}VT}.v"
  done
done
awk '/^primitive/ { name = $2; keep = !(name in seen); seen[name] = 1 } keep && /^primitive/, /^endprimitive/ { if (keep) print }' \
  "$models"/asap7sc7p5t_*_RVT_TT_*.v > "$out/00_primitives.v"
grep -q "^primitive" "$out/00_primitives.v"
