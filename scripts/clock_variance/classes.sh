#!/bin/bash
# Hold buffers of one stage DEF by class (run clock_variance_01): clock arrival by gate
# branch at FF, then the summary of analyze.py. Usage: classes.sh DEF OUT_PREFIX [SPEF]
# Needs PLATFORM_DIR; wires come from the placement estimate, or from SPEF when given.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
def=$1 out=$2 spef=${3:-}
test -f "$def" || { echo "FAIL no DEF $def"; exit 1; }
mkdir -p "$(dirname "$out")"
DESIGN=$def SPEF=$spef LIB_CORNER=FF OUT=$out SDC=$here/../../constraints/rfc_flow.sdc \
  openroad -exit -no_splash -threads 2 "$here/branch_arrival.tcl" > "$out.log" 2>&1 \
  || { echo "FAIL branch arrival of $def (log $out.log)"; tail -5 "$out.log"; exit 1; }
python3 "$here/analyze.py" "$out"
