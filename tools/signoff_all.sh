#!/bin/bash
# Every level from a clean build to GDS, then the signoff command at both levels
# and the project's own checks. Every step runs, and the script fails at the end
# if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-8}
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

# Partition through its timing ECO, then its views, then the top built on them,
# through its timing ECO and its threshold-voltage ECO
step host-eco make host-eco
step host-signoff signoff run signoff/ptc_host.toml -j "$cores" --out build/signoff/ptc_host
step top-swap make top-swap HOST_ABSTRACT_SOURCE=6_final TOP_CORES="$cores"
step top-signoff signoff run signoff/ptc_top.toml -j "$cores" --out build/signoff/ptc_top

# Own checks across both levels
step own-checks make own-checks
step scan-sim make scan-sim
step four-state make four-state
step handoff make handoff HOST_ABSTRACT_SOURCE=6_final

if [ ${#failed[@]} -ne 0 ]; then
  echo "SIGNOFF RUN FAILED: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF RUN PASSED"
