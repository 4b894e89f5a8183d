#!/bin/sh
# Usage: scripts/cell_models.sh OUT_DIR
# Writes OUT_DIR/cells.f, the kit's cell models for every threshold as library files.
set -eu
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$1"
out=$(cd "$1" && pwd)

# The kit models only the RVT cells. The LVT and SLVT cells share their function, so each
# file is copied with the suffix changed. The copies drop the primitives, which the RVT
# files already define.
: > "$out/cells.f"
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || { echo "no cell models in $models"; exit 1; }
  echo "-v $file" >> "$out/cells.f"
  for threshold in L SL; do
    copy=$out/$(basename "$file" .v)_$threshold.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
        -e '/^primitive/,/^endprimitive/d' "$file" > "$copy"
    echo "-v $copy" >> "$out/cells.f"
  done
done
