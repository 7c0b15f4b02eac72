#!/bin/bash
# Four-state simulation of ptc_top through and after reset, in Icarus
# Usage: run.sh TOP_NETLIST HOST_NETLIST [OUT_DIR]
#
# Icarus 13 cannot read the RTL. Its parser takes no implication operator
# (|-> or |=>) in a concurrent assertion, also with -gno-assertions, and
# ptc_host.sv has one. The synthesized netlists are simulated instead, with
# the cell library of tools/scan_shift/cells.tcl, so registers without reset
# start at x.
#
# Seen to fail on two copies of the RTL, each synthesized as usual. With the
# reset taken off the host_req_valid register of ptc_egress, it printed
#   edge 1: host_req_valid is x, expected 0
#   ...
#   host_req_valid  known from edge 5
#   FOUR STATE FAIL
# and with the reset taken off the state register of ptc_invalidate
#   edge 13: dev_req_ready is x after reset
#   edge 13: inv_req_ready is x after reset
#   inv_req_ready   still unknown at edge 48
#   rst_n low for edges 1 to 8, 40 edges after, 134 unknown and 134 wrong values
#   FOUR STATE FAIL

set -uo pipefail
cd "$(dirname "$0")/../.."
top_netlist=$1
host_netlist=$2
out=${3:-build/four_state}
bench=tb/ptc_four_state_tb.sv

fail() {
  echo "$1"
  echo "FOUR STATE FAIL"
  exit 1
}

for netlist in "$top_netlist" "$host_netlist"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
command -v iverilog > /dev/null || fail "iverilog is not installed"
mkdir -p "$out"

# The bench must watch every 1-bit output port of ptc_top
ports=$(awk '/^module ptc_top[ (]/ { inside = 1 } inside && /^endmodule/ { exit }
             inside && $1 == "output" && $2 ~ /^[A-Za-z_][A-Za-z0-9_]*;$/ { sub(";", "", $2); print $2 }' \
        "$top_netlist" | sort)
[ -n "$ports" ] || fail "no 1-bit output of ptc_top in $top_netlist"
watched=$(sed -n "/function automatic string name/,/endfunction/p" $bench | grep -o '"[a-z_]*"' | tr -d '"' | sort)
if [ "$ports" != "$watched" ]; then
  diff <(echo "$watched") <(echo "$ports")
  fail "the bench's controls differ from ptc_top's 1-bit outputs"
fi

start=$SECONDS
tclsh tools/scan_shift/cells.tcl "$out/cells.v" "$top_netlist" "$host_netlist" || fail "no cell library"
iverilog -g2012 -o "$out/four_state.vvp" -s ptc_four_state_tb \
  $bench "$out/cells.v" "$top_netlist" "$host_netlist" models/*.v \
  > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; fail "iverilog failed"; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
result=${PIPESTATUS[0]}
echo "four-state simulation: $((SECONDS - start)) s"
[ "$result" -eq 0 ] && grep -q '^FOUR STATE PASS' "$out/four_state.log"
