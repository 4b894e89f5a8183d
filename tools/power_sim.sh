#!/bin/sh
# Usage: tools/power_sim.sh NETLIST OUT_DIR, with the bench's defines in RTL_DEFINES, and clk_core's period in PERIOD_NS
set -eu
netlist=$1
out=$2
defines=""
for define in ${RTL_DEFINES:-}; do defines="$defines -D $define"; done
[ -f "$netlist" ] || { echo "FAIL no netlist $netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
sh scripts/cell_models.sh "$out/cells"

simulate() {
  log=$1
  shift
  status=0
  timeout 1800 poppy sim -nospecify --threads 4 $defines -f "$out/cells/cells.f" "$netlist" \
    tb/rfc_tb.sv tb/models/fakeram_256x128.sv scripts/power_window.sv \
    --top rfc_power_window --timescale 1ns/1ps +period_ns=${PERIOD_NS:-0.943} "$@" > "$log" 2>&1 || status=$?
  return $status
}

figure() {
  sed -n "s/^FIGURE $2 //p" "$1" | tail -1
}

# Each run goes twice: whole, to see the bench pass and find its window, then again from
# the window's start to its end with the activity recorded. The bench prints the windows
# of the workload and idle runs; the two-lane run takes the traffic window of the wrapper,
# which has the same bounds as the workload's.
for run in workload two_lane idle; do
  if ! simulate "$out/$run.log" +test=$run || ! grep -q "^BENCH PASS" "$out/$run.log"; then
    echo "FAIL $run: the bench did not pass on $netlist"
    grep -E "ERROR|FAIL|rror" "$out/$run.log" | head -5
    exit 1
  fi
  start=$(figure "$out/$run.log" ${run}_start_ns)
  end=$(figure "$out/$run.log" ${run}_end_ns)
  source="bench"
  if [ -z "$start" ] || [ -z "$end" ]; then
    start=$(figure "$out/$run.log" traffic_start_ns)
    end=$(figure "$out/$run.log" traffic_end_ns)
    source="traffic"
  fi
  if ! awk -v s="$start" -v e="$end" 'BEGIN { exit !(s >= 0 && e > s) }'; then
    echo "FAIL $run: no activity window (start '$start', end '$end')"
    exit 1
  fi

  start_ticks=$(awk -v s="$start" 'BEGIN { printf "%d", s * 1000 }')
  if ! simulate "$out/$run.window.log" +test=$run +stop_ns=$end \
       --activity "$out/$run.saif" --activity-scope rfc_power_window.bench.dut \
       --activity-from "$start_ticks" \
     || ! grep -q "^POWER WINDOW CLOSED" "$out/$run.window.log" \
     || grep -qE "^ERROR|BENCH FAIL" "$out/$run.window.log"; then
    echo "FAIL $run: the activity run did not reach $end ns cleanly"
    tail -5 "$out/$run.window.log"
    exit 1
  fi
  echo "$run: activity from $start to $end ns ($source window)"
done
