#!/bin/bash
# Scan shift simulation of the partition's chains and of the top's chains
# Usage: run.sh HOST_NETLIST TOP_NETLIST [OUT_DIR]
#
# Each chain's length and polarity come from tracing the netlist (trace.tcl).
# Verilator then shifts a random pattern through every chain with scan_en
# high and rst_n high, and checks that it leaves scan_out after exactly that
# many edges, inverted when the chain inverts.
#
# Seen to fail on copies of the partition's placed netlist, with the placed
# top around them. With the SI of \u_lookup/valid_bits[946]$_SDFFE_PN0P_, the
# second flop of chain 0, tied to the QN of a flop of chain 1, the trace gave
#   chain 0: 1 flops (ptc_host 1), inverting, broken after \u_lookup/valid_bits[947]$_SDFFE_PN0P_
#   chain 1: 400 flops (ptc_host 400), non-inverting, forks after \u_lookup/valid_bits[648]$_SDFFE_PN0P_ to ...
#   6698 scan flops, 5425 on chains
#   ptc_host chain 0: not traced, FAIL
#   SCAN SHIFT FAIL (ptc_host ptc_top)
# With the SE pin of that flop tied low instead, every chain traced and the
# shift failed:
#   ptc_host chain 0: length 837, inverting, 121 of 256 bits wrong from edge 839, FAIL
#   ptc_top chain 0: length 3348, non-inverting, 135 of 256 bits wrong from edge 3348, FAIL
#   SCAN SHIFT FAIL (ptc_host ptc_top)

set -uo pipefail
cd "$(dirname "$0")/../.."
host_netlist=$1
top_netlist=$2
out=${3:-build/scan}
threads=2
failed=()

# One level: cells, trace, build and shift
level() {
  local name=$1
  local top=$2
  shift 2
  local dir=$out/$name
  local netlist
  for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
      echo "$name: no netlist $netlist"
      return 1
    fi
  done
  mkdir -p "$dir"

  tclsh tools/scan_shift/cells.tcl "$dir/cells.v" "$@" || return 1

  local start=$SECONDS
  tclsh tools/scan_shift/trace.tcl "$top" "$dir" "$@"
  local traced=$?
  if [ $traced -ne 0 ] && [ $traced -ne 2 ]; then
    echo "$name: trace did not run"
    return 1
  fi
  echo "$name: traced in $((SECONDS - start)) s"

  start=$SECONDS
  rm -rf "$dir/obj"
  verilator --binary --timing -j $threads --build-jobs $threads \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module ptc_scan_shift_tb -Mdir "$dir/obj" \
    tools/scan_shift/ptc_scan_shift_tb.sv "$dir/scan_dut.sv" "$dir/cells.v" "$@" models/*.v \
    > "$dir/verilator.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$dir/obj/Vptc_scan_shift_tb" ]; then
    tail -20 "$dir/verilator.log"
    echo "$name: Verilator build failed"
    return 1
  fi
  echo "$name: built in $((SECONDS - start)) s"

  start=$SECONDS
  "$dir/obj/Vptc_scan_shift_tb" +chains="$dir/chains.txt" +level="$name" | tee "$dir/shift.log"
  local shifted=${PIPESTATUS[0]}
  echo "$name: shifted in $((SECONDS - start)) s"
  [ $shifted -eq 0 ] && [ $traced -eq 0 ] && grep -q "^$name SCAN SHIFT PASS" "$dir/shift.log"
}

level ptc_host ptc_host "$host_netlist" || failed+=(ptc_host)
level ptc_top ptc_top "$top_netlist" "$host_netlist" || failed+=(ptc_top)

if [ ${#failed[@]} -ne 0 ]; then
  echo "SCAN SHIFT FAIL (${failed[*]})"
  exit 1
fi
echo "SCAN SHIFT PASS"
