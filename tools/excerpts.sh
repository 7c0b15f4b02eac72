#!/bin/bash
# Writes a make signoff chain's record excerpts under runs/excerpts
#
#   bash tools/excerpts.sh HOST_RUN TOP_RUN "ORIGIN" [CHAIN_LOG]
#
# HOST_RUN and TOP_RUN are the run numbers that the files are named by, ORIGIN
# says what made the runs (commit, checkout, threads) and goes into each
# file's first line, and CHAIN_LOG is the chain's log (default
# build/logs/signoff_chain.log). The sources are the chain's log, the
# partition's sign-off log (build/logs/signoff_ptc_host.log, or
# EXCERPTS_HOST_LOG) and the own checks' reports under build/checks. With
# EXCERPTS_RELEASE_LOGS="HOST_LOG TOP_LOG", the logs of signoff run --release
# at both levels, it also writes release_bars_runH_T.txt. Every file is cut
# from them without change to a figure. A missing or empty source stops the
# script with an error, and nothing is written then.
#
# Seen to fail on a bad input: with the chain's log named as a file that does
# not exist, it stopped with "excerpts: missing nolog.txt" and wrote nothing.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: bash tools/excerpts.sh HOST_RUN TOP_RUN ORIGIN [CHAIN_LOG]" >&2
  exit 2
fi
host_run=$1
top_run=$2
origin=$3
chain_log=${4:-build/logs/signoff_chain.log}
host_log=${EXCERPTS_HOST_LOG:-build/logs/signoff_ptc_host.log}
release_logs=${EXCERPTS_RELEASE_LOGS:-}
checks=build/checks
out=runs/excerpts

sessions="func_SS func_FF shift_SS shift_FF"
sources="$chain_log $host_log $checks/area_vt.txt $checks/ir_sum.txt $checks/ir_spread/summary.txt"
for session in $sessions; do
  sources="$sources $checks/flat_timing/$session.rpt $checks/budget_contexts/$session.rpt"
done
for session in func_SS func_FF; do
  sources="$sources $checks/clock_report/$session.rpt"
done
missing=0
sources="$sources $release_logs"
for file in $sources; do
  if [ ! -s "$file" ]; then
    echo "excerpts: missing $file" >&2
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || exit 1

# A sign-off run's lines, from its first line to its verdict
signoff_lines() {
  awk '/^signoff [0-9.a-z]+: /{on = 1} on {print} /^SIGNOFF /{if (on) exit}' "$1"
}

# A section of the chain's log, from "=== NAME (" to "=== NAME: "
chain_section() {
  awk -v name="$1" 'index($0, "=== " name " (") == 1 {on = 1}
    on {print}
    on && index($0, "=== " name ": ") == 1 {exit}' "$chain_log"
}

# The summary tables of a flat timing report, then each class's worst path
flat_summary() {
  awk '/^Worst /{tables_done = 1}
    /^(setup|hold), mode/ {tables_done = 0}
    !tables_done && !/^$/ {print}
    /^Worst / {
      if (!(($0) in seen)) {order[++n] = $0; seen[$0] = 1}
      class = $0; next
    }
    /^Startpoint: / {start = $2}
    /^Endpoint: / {end = $2}
    /slack \((MET|VIOLATED)\)/ {
      if (!((class) in worst) || $1 + 0 < worst[class] + 0) {
        worst[class] = $1; path[class] = start " -> " end
      }
    }
    END {
      print "worst path of each class (start -> end, slack in ps):"
      for (i = 1; i <= n; i++) printf "  %s: %s, %s\n", order[i], path[order[i]], worst[order[i]]
    }' "$1"
}

tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT

# Sign-off of each level
{
  echo "# signoff run signoff/ptc_host.toml (whole run, in make signoff) on run $host_run, $origin; its lines from the first to the verdict, cut from its log by tools/excerpts.sh"
  signoff_lines "$host_log"
} > "$tmp/host"
{
  echo "# signoff run signoff/ptc_top.toml (whole run, in make signoff) on run $top_run, on run $host_run's views, $origin; its lines from the first to the verdict, cut from the chain's log by tools/excerpts.sh"
  chain_section top-signoff | signoff_lines /dev/stdin
} > "$tmp/top"
for level in host top; do
  if ! grep -q '^SIGNOFF ' "$tmp/$level"; then
    echo "excerpts: no verdict in the ptc_$level sign-off log" >&2
    exit 1
  fi
done

# Own checks
{
  echo "# own checks on runs $host_run and $top_run, $origin: summary tables of each session and the worst path of each class, the clock reports, area and Vt, IR, cut from build/checks and the chain's log by tools/excerpts.sh"
  for session in $sessions; do
    echo
    echo "# flat timing $session"
    flat_summary "$checks/flat_timing/$session.rpt"
  done
  for session in func_SS func_FF; do
    echo
    echo "# clock report $session"
    grep -v '^$' "$checks/clock_report/$session.rpt"
  done
  echo
  echo "# hold buffers, Vt, utilization, channels"
  cat "$checks/area_vt.txt"
  echo
  echo "# IR sum"
  cat "$checks/ir_sum.txt"
  echo
  echo "# make top-ir-spread"
  cat "$checks/ir_spread/summary.txt"
  echo
  echo "# verdicts and times, from the chain's log"
  grep -E '^=== |^[a-z_-]+( [a-zA-Z_]+)*: (PASS|FAIL)|^FAIL: |^four-state|^scan|^SIGNOFF RUN' "$chain_log" \
    | grep -v '^=== .* ([0-9:]*)$'
} > "$tmp/own"

# Budgets in the four placed contexts
{
  echo "# make budget-contexts on runs $host_run (partition) and $top_run (top), $origin, from the sign-off runs' netlists and parasitics; each session's report, cut from build/checks/budget_contexts by tools/excerpts.sh"
  for session in $sessions; do
    echo
    echo "# $session"
    grep -v '^$' "$checks/budget_contexts/$session.rpt"
  done
} > "$tmp/budget"

# Release bars at both levels
if [ -n "$release_logs" ]; then
  set -- $release_logs
  {
    echo "# signoff run --release on runs $host_run and $top_run, $origin, each with its own --out; each run's lines from the first to the verdict, cut from its log by tools/excerpts.sh"
    echo "## ptc_host"
    signoff_lines "$1"
    echo "## ptc_top"
    signoff_lines "$2"
  } > "$tmp/release"
  if [ "$(grep -c '^SIGNOFF ' "$tmp/release")" != 2 ]; then
    echo "excerpts: no verdict in a release log" >&2
    exit 1
  fi
fi

mkdir -p "$out"
cp "$tmp/host" "$out/ptc_host_run${host_run}_signoff.txt"
cp "$tmp/top" "$out/ptc_top_run${top_run}_signoff.txt"
cp "$tmp/own" "$out/own_checks_run${host_run}_${top_run}.txt"
cp "$tmp/budget" "$out/budget_contexts_run${host_run}_${top_run}.txt"
if [ -n "$release_logs" ]; then
  cp "$tmp/release" "$out/release_bars_run${host_run}_${top_run}.txt"
fi
echo "excerpts: wrote $out/ptc_host_run${host_run}_signoff.txt, ptc_top_run${top_run}_signoff.txt, own_checks_run${host_run}_${top_run}.txt, budget_contexts_run${host_run}_${top_run}.txt"
