#!/bin/bash
# Both levels from their sources to sign-off, in dependency order, then the project's own checks
#
# Every stage is a make target whose keys hold the content of its inputs, so a
# stage whose inputs are unchanged is not run again. The top is built on the
# views of the partition after its timing ECO. The partition's clock trim then
# moves only sinks inside it, and the top's threshold-voltage ECO and sign-off
# read the views of that final database, whose GDS sign-off reads.
# The partition's sign-off runs beside the top's build. A failed build stage
# stops the chain, since every later stage reads its result; a failed check
# does not, and the script fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-10}
# The name that the hand-off manifest gives the runs, e.g. "runs 32 and 33"
run_name=${SIGNOFF_RUN_NAME:-make signoff of $(git rev-parse --short HEAD 2>/dev/null || echo unknown)}
record=${SIGNOFF_RECORD:---record}
failed=()
mkdir -p build/logs

step() {
  local name=$1
  shift
  echo "=== $name ($(date -u +%H:%M:%S))"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    failed+=("$name")
    return 1
  fi
}

finish() {
  if [ ${#failed[@]} -ne 0 ]; then
    echo "SIGNOFF RUN FAILED: ${failed[*]}"
    exit 1
  fi
  echo "SIGNOFF RUN PASSED"
}

# Partition through its ECO and clock trim
step host-eco make host-eco || finish
step host-clock make host-clock || finish

# Views of the partition and the top's floorplan on them, whose grid sets
# the power sources that both sign-off runs feed
step top-abstract make top-abstract || finish
step top-final-views make top-final-views || finish
step top-floorplan make top-floorplan || finish
step power-sources bash tools/power_sources_check.sh || finish

# Partition sign-off beside the rest of the top's build
(
  signoff run signoff/ptc_host.toml -j 3 $record --out build/signoff/ptc_host \
    > build/logs/signoff_ptc_host.log 2>&1
  echo $? > build/logs/signoff_ptc_host.status
) &
host_signoff=$!

# The top through its timing ECO and threshold-voltage ECO
step top-swap make top-swap || { wait $host_signoff; finish; }

wait $host_signoff
tail -n 3 build/logs/signoff_ptc_host.log
echo "=== host-signoff: status $(cat build/logs/signoff_ptc_host.status 2>/dev/null || echo missing)"
[ "$(cat build/logs/signoff_ptc_host.status 2>/dev/null)" = 0 ] || failed+=(host-signoff)

step top-signoff signoff run signoff/ptc_top.toml -j "$jobs" $record --out build/signoff/ptc_top

# Own checks across both levels
step own-checks make own-checks
step top-ir-spread make top-ir-spread
step scan-sim make scan-sim
step four-state make four-state
step handoff-pins make handoff-pins HANDOFF_RUN="$run_name"
step handoff make -j3 handoff HANDOFF_RUN="$run_name"

finish
