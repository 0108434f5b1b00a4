#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  rm -rf "$out/signoff_$name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: PASS"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "--- $name: FAIL (log $out/$name.log)"
    tail -n 25 "$out/$name.log"
  fi
}

# Function: lock, design rules, testbench, coverage and mutants at both levels
checks=lock,design,bench,coverage,mutants
step tile_function signoff run signoff/fdg_tile.toml --only $checks -j 4 --out "$out/signoff_tile_function"
step top_function  signoff run signoff/fdg.toml --only $checks -j 4 --out "$out/signoff_top_function"

# Tile, the main partition, through placement, gated on constraints and supplies
step tile_flow  make tile-place
step tile_gate  scripts/flow_gate.sh fdg_tile
step tile_early signoff run signoff/fdg_tile.toml --early build/fdg_tile/4_place.odb -j 4 --out "$out/signoff_tile_early"

# Top through placement on the placed tile's views
step top_flow  make top-place
step top_gate  scripts/flow_gate.sh fdg
step top_early signoff run signoff/fdg.toml --early build/fdg/4_place.odb -j 4 --out "$out/signoff_top_early"

# Floorplan, scan and fanout rules on the placed levels
step floorplan make floorplan-check
step tile_fanout env LEVEL=fdg_tile BUILD=build/fdg_tile openroad -exit -no_init -threads 4 scripts/fanout_check.tcl
step top_fanout  env LEVEL=fdg BUILD=build/fdg openroad -exit -no_init -threads 4 scripts/fanout_check.tcl

echo "${missed[*]:-}" | tr ' ' '\n' | sed '/^$/d;s/^/missed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
