#!/bin/sh
# Usage: tools/eqcheck.sh OUT_DIR NETLIST STAGES PLATFORM_DIR RTL_FILES.., with the top module in TOP
# and the RTL's defines in RTL_DEFINES
set -eu
out=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
platform=$4
shift 4
root=$(pwd)
tools=$(dirname "$(realpath "$0")")
top=${TOP:-rfc_top}
defines=""
for define in ${RTL_DEFINES:-}; do defines="$defines -D $define"; done

rm -rf "$out"
mkdir -p "$out/in"

libs=""
for vt in LVT RVT SLVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    case $lib in *SIMPLE*250407*) continue ;; esac
    libs="$libs $lib"
  done
done
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib"

# Reference from the RTL, without the scan outputs that only the layout drives.
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
(cd "$root" && gatesyn ref --top "$top" $lib_args $defines --blackbox fakeram_256x128 \
  --remove-port scan_out --findings "$out/in/ref.findings" -o "$out/in/ref.v" "$@") \
  > "$out/ref.log" 2>&1

# The layout netlist loses its scan outputs the same way; scan_en is held at 0 below.
TOP=$top perl -0777 -pe 's/(module \Q$ENV{TOP}\E\s*\([^)]*?)(,\s*scan_out\b|\bscan_out\s*,)/$1/s;
                        s/^(\s*)output \[15:0\] scan_out;/$1wire [15:0] scan_out;/m' \
  "$netlist" > "$out/in/net.v"
cp -r "$stages" "$out/in/stages"

# Spare flops that a metal ECO plan takes carry no register names, and the search finds no
# partner for them. They take the names that synthesis of the patched RTL gives the registers.
for plan in "$(dirname "$netlist")"/*_plan.txt; do
  [ -f "$plan" ] || continue
  if ! python3 "$tools/eco_flop_names.py" "$plan" "$out/in/stages/ladder.txt" "$out/in/net.v" \
       > "$out/names.log" 2>&1; then
    cat "$out/names.log"
    echo "equivalence check failed: the flops of $(basename "$plan") could not be named"
    exit 1
  fi
  echo "$(wc -l < "$out/names.log") flops of $(basename "$plan") named after their registers"
done

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${NUM_CORES:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' report.json 2>/dev/null || true
  echo "equivalence check failed with exit $status (only 0 passes)"
  exit 1
fi
