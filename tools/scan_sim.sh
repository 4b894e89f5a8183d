#!/bin/sh
# Usage: tools/scan_sim.sh NETLIST [OUT_DIR], with the netlist's module in TOP
set -eu
netlist=$1
out=${2:-build/checks/scan_shift}
top=${TOP:-rfc_top}
rm -rf "$out"
mkdir -p "$out"

python3 scripts/scan_shift.py --top "$top" "$netlist" "$out"
sh scripts/cell_models.sh "$out/cells"

# Cells run without their specify blocks, so the shift is checked at zero delay.
status=0
timeout 1200 poppy sim -nospecify --threads 4 -f "$out/cells/cells.f" \
  "$out/scan_shift_tb.sv" "$netlist" tb/models/fakeram_256x128.sv \
  --top rfc_scan_shift_tb > "$out/sim.log" 2>&1 || status=$?
grep -E "^chain [0-9]+:|mismatch|expected" "$out/sim.log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  echo "scan shift simulation failed (exit $status), log in $out/sim.log"
  exit 1
fi
grep "^SCAN SHIFT PASS" "$out/sim.log"
