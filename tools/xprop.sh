#!/bin/sh
# Usage: tools/xprop.sh [OUT_DIR [SEED]], with the level in DESIGN_JSON, TOP and RTL_DEFINES, and clk_core's period in PERIOD_NS
set -eu
out=${1:-build/checks/xprop}
seed=${2:-1}
design=${DESIGN_JSON:-design.json}
top=${TOP:-rfc_top}
rm -rf "$out"
mkdir -p "$out"

python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$out/rtl.f"
defines=""
for define in ${RTL_DEFINES:-}; do defines="$defines -D $define"; done
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=""
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$models/$file" ] || { echo "no cell model $models/$file"; exit 1; }
  cells="$cells -v $models/$file"
done

# The bench picks its device by the defines, and an unknown --two-state-module is taken
# without a word, so the RTL must hold the level's top under the same defines.
if ! poppy sim --lint-only --threads 4 $defines -f "$out/rtl.f" tb/models/fakeram_256x128.sv $cells \
     --top "$top" > "$out/top.log" 2>&1; then
  echo "FAIL  no module $top in the RTL with the defines '${RTL_DEFINES:-}'"
  tail -3 "$out/top.log"
  exit 1
fi

failed=0
run() {
  name=$1
  shift
  status=0
  timeout 600 poppy sim --threads 4 $defines -f "$out/rtl.f" tb/rfc_tb.sv tb/models/fakeram_256x128.sv \
    scripts/xprop_monitor.sv $cells --top rfc_xprop_monitor --timescale 1ns/1ps \
    +period_ns=${PERIOD_NS:-0.943} "$@" > "$out/$name.log" 2>&1 || status=$?
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)
  samples=$(grep -E "^XPROP:" "$out/$name.log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$bench" = "BENCH PASS" ] && echo "$samples" | grep -q ", 0 unknown$"; then
    echo "pass  $name: $bench, $samples"
  else
    echo "FAIL  $name (exit $status): ${bench:-no bench verdict}, ${samples:-no samples}"
    grep -E "ERROR|FATAL|[Ee]rror" "$out/$name.log" | head -5
    failed=1
  fi
}

# FOUR STATES FROM UNKNOWN
run reset_both +test=reset_both
run workload +test=workload

# TWO STATES FROM A RANDOM START
run reset_both_random +test=reset_both --two-state=random:$seed --two-state-module "$top"
run workload_random +test=workload --two-state=random:$seed --two-state-module "$top"

exit $failed
