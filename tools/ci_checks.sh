#!/bin/bash
# Checks of every landing: function at both levels, the partition through
# global placement with its floorplan check, early sign-off of both levels and
# the four-state simulation after reset.
# Every step runs, and the script fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${CI_CORES:-8}
host_results=build/ptc_host/results/asap7/ptc_host/base
top_results=build/ptc_top/results/asap7/ptc_top/base
failed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    failed+=("$name")
  fi
}

# function
step host-function signoff run signoff/ptc_host.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_ptc_host
step top-function signoff run signoff/ptc_top.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_ptc_top

# partition through global placement, floorplan and scan targets
step host-floorplan make host-check NUM_CORES="$cores"

# constraints and taps
step host-early signoff run signoff/ptc_host.toml --early "$host_results/3_3_place_gp.odb" -j "$cores"
step top-synth make top-synth TOP_CORES="$cores"
step top-early signoff run signoff/ptc_top.toml --early "$top_results/1_2_yosys.v" -j "$cores"

# no control output unknown after reset
step four-state make four-state

if [ ${#failed[@]} -ne 0 ]; then
  echo "CI FAILED: ${failed[*]}"
  exit 1
fi
echo "CI PASSED"
