#!/usr/bin/env bash
# ============================================================================
# flow_gate.sh : gate a placed level on constraints and supplies
# ============================================================================
set -uo pipefail
level=$1
database=${2:-build/$level/4_place.odb}
out=build/$level/logs
mkdir -p "$out"
status=0

for mode in func shift; do
  log=$out/gate_$mode.log
  LEVEL=$level BUILD=build/$level THREADS=${THREADS:-4} GATE_MODE=$mode GATE_DB=$database \
    openroad -exit -no_init -threads "${THREADS:-4}" flow/gate.tcl >"$log" 2>&1
  code=$?
  grep '^GATE ' "$log"
  if [ $code -ne 0 ] || ! grep -q '^GATE PASS' "$log"; then
    echo "gate $level $mode: FAIL (exit $code, log $log)"
    status=1
  fi
  # Objects that matched nothing
  if grep -E 'STA-036[3-9]|STA-0471' "$log"; then
    echo "gate $level $mode: FAIL, a constraint matches nothing"
    status=1
  fi
done
exit $status
