# Greenshank-PTC

Greenshank-PTC is the PASID translation cache and table walker of one instance
of a multi-host CXL switch, in ASAP7 at 850 MHz. One instance serves four
hosts: device request headers enter on the west edge, are steered by bus
number to the partition of their host, looked up in a four-way cache of 1,024
remap entries, and leave on the east edge with their requester ID and PASID
remapped. Misses walk a two-level PASID table in host memory. The top level
`ptc_top` holds four copies of the hardened partition `ptc_host`.

<img src="doc/images/ptc_host_routed.png" width="640" alt="ptc_host routed (run 10), with its eight SRAMs in one row along the north edge">

## Status

First full pass, in progress. The partition `ptc_host` has gone through scan,
its clock tree, global and detailed routing to GDS (run 10) with no router
violation, but it misses setup by 57 ps and hold by 4 ps on extracted
parasitics, and its clock skew is three times its share. The top `ptc_top` has
its scan segment and its own clock tree and has been taken through global
routing on an abstract of the placed partition (run 14). Nothing is signed off yet: no level has had a
whole `signoff run`, and the flat timing and clock reports across both levels
have not run, because the top is not routed. Figures name the run or commit that
made them; runs/ has the table and the records. The RTL has not changed since
commit 0b95f94.

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Hit throughput | 100 hits per 100 cycles | 100 | bench `test=workload`, commit 11ac0da |
| Hit latency, west to east port register | at most 10 cycles | 9 | bench `test=workload`, commit 11ac0da |
| Longest hit in mixed traffic | at most 10 cycles | 9 | bench `test=mixed`, commit 11ac0da |
| Hits of other hosts while one host has every walk busy | 100 per 100 cycles | 100 | bench `test=pressure`, commit 11ac0da |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | `signoff --only coverage`, commit 944a50c |
| Mutants caught (top; control logic) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, commit 944a50c |
| Mutants caught (partition; control logic) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, commit 3274174 |
| No control output unknown after reset | none | none | `make four-state`, in CI |
| Scan shift through every chain | every chain | 8 of 8 (partition), 8 of 8 (top) on development netlists | `make scan-sim`, partition of run 07 after the tree, top of run 11 placed |
| Partition setup at SS, routed, extracted | 0 or better | -56.8 ps (TNS -8.66 ns) | run 10, flow's final report |
| Partition hold at FF, routed, extracted | 0 or better | -4.1 ps | run 10, flow's final report |
| Partition clock insertion and skew at SS | at most 300 ps and 50 ps | 192 to 340 ps, 148 ps | run 10, flow's final report |
| Partition timing sign-off (`signoff --only timing`) | SIGNOFF PASS | FAIL: slack (setup -56.8 ps, hold -2.4 ps), electrical (97 slew misses, 7 unbuffered scan_in ports), clocks (one port register 59.5 ps from the mean) | run 10, runs/excerpts/ptc_host_run10_signoff_timing.txt |
| Partition router violations | none | 0 | run 10 |
| Partition hold buffers | under 10% of cell area | 6.5% (4,874 buffers) | run 10 |
| SLVT share | at most 32% of cells | 14.0% (partition) | run 10 |
| Partition utilization | 54% | 57% with clock and hold buffers | run 10 |
| Partition cells, placed | about 24,000 | 32,253 and 2,722 taps | run 03 (`MISS_ENTRIES` 8) |
| Top cells of its own | about 14,000 | 26,654 and 5,662 taps | run 05 |
| Channels between partitions | at most 12 um | 10.7 to 10.9 um | run 05 |
| Top clock tree, placement parasitics | 600 ps, 100 ps | partition pins 228.8 ps, top registers 486 to 520 ps at SS | run 14 (trial abstract) |
| Flat timing across both levels | every figure above | not run: the top is not routed | |
| IR drop of both levels | 3% per rail | not run | |

The partition holds eight miss-status entries, so eight walks are outstanding
per host; this is the count that comes nearest the 24,000-cell estimate, and
the design is still about a third over it (runs/01_sizing.rst). The top is
likewise over its estimate. Open items, each with its figure, are listed in
`signoff/pending`.

## Known weaknesses

- While a host has more missing keys than miss-status entries, its hits in sets
  that share index bits 3:0 with a waiting header wait with it (the plan's
  waiting-key filter); hits of other hosts are not affected.
- When every way of a set is valid or reserved, a fill falls back to round
  robin and can evict a key even if the reserving walk then faults.
- The directory-entry cache can hold one directory entry in both ways when two
  walks miss on it together.
- The Murphi models check safety only: rumur's liveness pass did not finish
  within five minutes, so deadlock freedom rests on the testbench.
- At power-up the AHB-Lite outputs are defined only from the second
  (`ahb_hreadyout`) and third (`ahb_hresp`) rising edge of reset, so the
  fabric's master must stay in reset that long (doc/interface.rst).
- Mutants 15, 22, 26 and 91 of the partition are caught only by the
  partition-level bench (`tb/ptc_host_tb.sv`), which does not count at a
  release; the top bench alone catches 27 of 30 and 19 of 20 there.
- The SRAM models have a typical view only, so every slack through an SRAM is
  an estimate with a 10% derate.

## Building and testing

The project needs the installed tools of the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur (`make model` only), and the `signoff` command, which
is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: design, bench, coverage and mutants at both levels, the partition through global placement with the floorplan check, early sign-off of both levels, and the four-state simulation after reset |
| `make bench` | Design and bench checks at both levels |
| `make model` | The two Murphi models of the protocol (outside CI, about 7 minutes) |
| `make host-final`, `make top-final` | Each level through the clock tree and routing to GDS, one stage at a time (`host-cts`, `host-grt`, `host-route` and the same for the top) |
| `make scan-sim` | Shift simulation through every chain of the final netlists of both levels |
| `make own-checks` | Flat timing across both levels, the clock arrival report, hold-buffer area, SLVT share, utilization and channel widths, and the IR drop of both levels per rail |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and pin lists in `build/handoff` |
| `make signoff` | Every level from a clean build to GDS, `signoff run` at both levels and the own checks (outside CI, hours) |

Build results go to `build/`, which may be a link to a cache folder. `make ci`
took 32 minutes on 3 cores of a loaded machine from a clean checkout, with the
flow files of commit 0f42522.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs and the reset synchronizer behind wrappers |
| `models/` | Behavioural models of the three SRAM macros |
| `model/` | Reference model of the testbench, and the Murphi models |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC of both levels by mode |
| `flow/`, `mk/` | Flow configuration and hook scripts, make targets |
| `signoff/` | Sign-off configuration of each level; the limits files are the specification's and are not edited |
| `doc/` | Specification, interface, design review, model check |
| `runs/` | Table of runs and records of the runs that decided something |
| `tools/` | The project's own checks |
