# Greenshank-PTC

Greenshank-PTC is the PASID translation cache and table walker of one instance
of a multi-host CXL switch, in ASAP7 at 850 MHz. One instance serves four
hosts: device request headers enter on the west edge, are steered by bus
number to the partition of their host, looked up in a four-way cache of 1,024
remap entries, and leave on the east edge with their requester ID and PASID
remapped. Misses walk a two-level PASID table in host memory. The top level
`ptc_top` holds four copies of the hardened partition `ptc_host`.

<img src="doc/images/ptc_top_routed.png" width="480" alt="ptc_top of run 38, routed: four partitions stacked at R0, the top's cells by unit in the west and east strips beside taps and fill, the AHB-Lite block in the south-east corner, and its three SRAMs">

## Status

Closure on the frozen outlines is nearly done. The partition is signed off.
The top passes every sign-off check but the IR drop, which stays open as a
fault of the command, so the top and the instance are not signed off. The RTL
is frozen at commit 53cb798 (doc/plan.rst, RTL freeze). The outlines follow
from 54% partition utilization of the measured areas (doc/plan.rst, Sizes and
margins): `ptc_host` is 342.738 x 54.54 um (18,693 um2) and `ptc_top`
440.424 x 293.76 um (129,379 um2), both inside the specification's die-area
goals. `make signoff` builds both levels in one chain in dependency order: the
partition through its ECO, its views, the top on those views through its
timing and threshold-voltage ECOs, sign-off at both levels and the own checks.

The fourth chain on these outlines (runs 35 and 38, from the files of commit
0285c5f, runs/25_chain.rst) ran the top again from its timing ECO. The ECO now
delays an early partition clock pin ahead of the repeater that drives its run
net, so the pin keeps its edge, and pads the top's registers into a window
taken from the partition's sinks as the clock report reads them. It gave:

- `ptc_host` (run 35, signed off again): SIGNOFF PASS, 28 checks passed,
  setup +7.4 ps and hold +1.5 ps, port registers within 48.6 ps of the mean
  clock arrival (limit 58.8 ps).
- `ptc_top` (run 38, on run 35's views): SIGNOFF OPEN, 29 checks passed,
  setup +39.2 ps and hold +3.0 ps; IR is open as a fault of the command (VSS
  3.37%, VDD 4.80% against 2%, at the one node where it draws each
  partition's current). The chain's own sign-off run read FAIL only on two
  pending rows of run 37 under which nothing failed any more; with them taken
  out, the whole sign-off run again on the same databases read OPEN.
- Own checks: flat setup and hold met in both modes at SS and FF (hold at FF
  +4.5 ps inside the partitions, +3.2 ps between the levels, +3.0 ps inside
  the top); skew over both levels 97.4 ps at SS and 96.7 ps at FF, partition
  clock pins within 8.2 and 11.8 ps, insertion 592.6 ps; hold buffers 7.90%
  of the instance's cell area; SLVT 10.93% of cells. The IR sum over both
  levels misses with sign-off's figure for the top (VDD 5.52%) and meets 3%
  with `make top-ir-spread`'s (VDD 1.69%, VSS 1.79%).

What is still open is listed in `signoff/pending` and in runs/25_chain.rst
with its figure and cause: the IR item, and the partition's hold margin at
sign-off (+1.5 ps on run 35), which is under the 3 ps that its ECO keeps. The
partition's ECO at this commit closes that margin (run 39: SIGNOFF PASS, hold
+8.1 ps), but the top has not yet been built on it. At the
release bars (`signoff run --release` on the databases of runs 35 and 38,
not yet a release) the partition reads SIGNOFF PASS and the top SIGNOFF
FAIL on the IR item alone, since nothing may be open there. Release 1.0 and
`make signoff` from a clean checkout have not been run. Figures name the run or commit that made them; runs/ has the table
and the records.

| Target | Specification | Frozen outlines | From |
| --- | --- | --- | --- |
| Partition die area | 18,510 to 18,880 um2 | 18,693 um2 (342.738 x 54.54 um) | partition sign-off goals, run 35 |
| Top die area | 127,800 to 131,000 um2 | 129,379 um2 (440.424 x 293.76 um) | top sign-off goals, run 38 |
| Partition utilization, clock tree and hold buffers counted | 54% +/- 1 | 53.8% (50.5% without them) | `make area-vt`, run 35 |
| Channels between partitions | at most 12 um | 10.74 to 10.93 um | `make area-vt`, run 38 |
| Partition sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 35, runs/excerpts/ptc_host_run35_signoff.txt |
| Partition setup and hold, sign-off | 0 or better | setup +7.4 ps, hold +1.5 ps | run 35 |
| Partition clock, sign-off | port registers within 58.8 ps of the mean, clock slew at most 60 ps | 48.6 ps at FF, 51.8 ps of slew at TT | run 35 |
| Partition IR drop | 1% per rail | VDD 0.72%, VSS 0.57% | run 35 |
| Top sign-off (whole run) | SIGNOFF PASS | OPEN, 29 checks passed; IR open as a fault of the command (run 37: FAIL on hold at FF and clock slew at TT) | run 38, runs/excerpts/ptc_top_run38_signoff.txt |
| Top setup and hold, sign-off | 0 or better | setup +39.2 ps, hold +3.0 ps at FF | run 38 |
| Top clock, sign-off | port registers within 58.8 ps of the mean; clock slew at most 60 ps | met | run 38 |
| Flat setup across both levels | 0 or better | met in both modes at SS and FF: +6.8 ps inside the partitions, +25.0 ps inside the top, +329.2 ps between levels at SS | `make flat-timing`, runs 35 and 38 |
| Flat hold across both levels | 0 or better | met in both modes: at FF +4.5 ps inside the partitions, +3.2 ps between levels, +3.0 ps inside the top; at SS +13.8, +50.5 and +8.9 ps | `make flat-timing`, runs 35 and 38 |
| Clock insertion, both levels | at most 600 ps | 592.6 ps at SS (an SRAM of u_host2), 428.5 ps at FF | `make clock-report`, runs 35 and 38 |
| Clock skew over both levels | at most 100 ps | 97.4 ps at SS, 96.7 ps at FF; partition clock pins within 8.2 ps at SS and 11.8 ps at FF (limit 20) | `make clock-report`, runs 35 and 38 |
| Hold buffers | under 10% of cell area | partition 7.90%, top 7.93%, instance 7.90% | `make area-vt`, runs 35 and 38 |
| SLVT share, whole instance | at most 32% of cells | 10.93% of cells | `make area-vt`, runs 35 and 38 |
| IR drop of both levels, per rail | at most 3% | from the sign-off reports VDD 0.72% + 4.80% = 5.52%, VSS 0.57% + 3.37% = 3.94%; with the top's drop from `make top-ir-spread` (VDD 0.97%, VSS 1.22%), VDD 1.69% and VSS 1.79% | `make ir-sum` and `make top-ir-spread`, runs 35 and 38 |
| Cells, partition | about 24,000 (first estimate) | 32,667 synthesized, 40,507 routed; the measured count is the planned size (doc/plan.rst, Cell counts) | run 35 |
| Cells, top's own | about 14,000 (first estimate) | 26,728 synthesized, 35,814 routed, 6,011 of them hold buffers | run 38 |
| Scan shift through every chain | every chain | 8 of 8 (partition, 837 or 838 flops), 8 of 8 (top, 4,324 or 4,328 flops) | `make scan-sim`, runs 35 and 38 |


### Earlier outlines (runs 30 and 31)

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Hit throughput | 100 hits per 100 cycles | 100 | bench `test=workload`, commit 11ac0da |
| Hit latency, west to east port register | at most 10 cycles | 9 | bench `test=workload`, commit 11ac0da |
| Longest hit in mixed traffic | at most 10 cycles | 9 | bench `test=mixed`, commit 11ac0da |
| Hits of other hosts while one host has every walk busy | 100 per 100 cycles | 100 | bench `test=pressure`, commit 11ac0da |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | `signoff --only coverage`, commit 53cb798 |
| Mutants caught by the top bench (all; control logic) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, commit 53cb798 |
| Mutants caught at the partition (all; control logic) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (27 and 19 by the top bench alone) | partition sign-off, run 26 (RTL of commit 53cb798) |
| Gate-level simulation, partition (synthesis and final netlists) | every run | 24 of 24 | partition sign-off, run 26 |
| No control output unknown after reset | none | none | `make four-state`, in CI |
| Scan shift through every chain | every chain | 8 of 8 (partition, 837 or 838 flops), 8 of 8 (top, 4,324 or 4,328 flops) | `make scan-sim` on the final netlists of runs 30 and 31 (runs 26 and 27 gave the same) |
| Partition setup and hold, routed, extracted | 0 or better | setup +7.7 ps at SS, hold +5.9 ps | partition sign-off, runs 26 and 30 |
| Partition clock, sign-off | port registers within 58.8 ps of the mean | 46.8 ps at FF, 39.8 ps at SS; mean arrival 291.6 ps at SS, clock slew 44.7 ps | partition sign-off, runs 26 and 30 |
| Partition slew | at most 320 ps | no pin over | partition sign-off, run 26 |
| Partition IR drop | 1% per rail (the partition's share) | 0.61% on each rail, fed at the top's M7 crossings | partition sign-off, run 25 (run 26: ir PASS) |
| Partition sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | runs 26 and 30, runs/excerpts/ptc_host_run30_signoff.txt |
| Partition hold buffers | under 10% of cell area | 8.42% (6,608 buffers) | `make area-vt`, run 25 |
| SLVT share | at most 32% of cells | 13.1% (partition) | `make area-vt`, run 25 |
| Partition utilization | 54% | 58.7% with the clock tree and hold buffers, 54.8% without | `make area-vt`, run 25 |
| Partition cells, placed | about 24,000 | 41,133 routed | run 26 (`MISS_ENTRIES` 8) |
| Top routing | no violation | 0 router violations (after 8 passes; the ECO's routing after 5); the threshold-voltage ECO routes nothing | runs 24 and 27, again in run 31 |
| Top sign-off | SIGNOFF PASS | OPEN: 28 checks passed, slack, clocks, drc and lvs among them (setup +30.3 ps, hold +3.1 ps at FF, clock slew 51.6 ps at TT, port registers within 27.7 ps); IR open as a fault of the command | run 31, runs/excerpts/ptc_top_run31_signoff.txt |
| Flat setup across both levels | 0 or better | met in both modes at SS and FF: +9.3 ps inside the partitions, +30.3 ps inside the top, +336.6 ps between levels at SS | `make flat-timing`, runs 30 and 31 |
| Flat hold across both levels | 0 or better | met in both modes: SS +13.7 ps; FF +2.8 ps between levels, +3.1 ps inside the top, +5.2 ps inside the partitions | `make flat-timing`, runs 30 and 31 |
| Clock insertion, both levels | at most 600 ps | 554.5 ps at SS (an SRAM of u_host0) | `make clock-report`, runs 30 and 31 |
| Clock skew over both levels | at most 100 ps | 84.3 ps at SS, 91.2 ps at FF (run 27: 130.8 and 101.7 ps); partition clock pins within 9.5 ps | `make clock-report`, runs 30 and 31 |
| Hold buffers | under 10% of cell area | partition 8.42%, top 8.45%, instance 8.42% | `make area-vt`, runs 30 and 31 |
| SLVT share, whole instance | at most 32% of cells | 10.8% of cells | `make area-vt`, runs 30 and 31 |
| Channels between partitions | at most 12 um | 10.74 to 10.93 um | `make area-vt`, run 31 |
| IR drop of both levels, per rail | at most 3% | from the sign-off reports VDD 0.61% + 5.50% = 6.11%, VSS 0.61% + 6.27% = 6.88%; with the top's drop from `make top-ir-spread`, VDD 1.57% and VSS 1.91% | `make ir-sum` and `make top-ir-spread`, runs 30 and 31 |
| Top cells of its own | about 14,000 | 35,933 routed, with 6,404 hold buffers | `make area-vt`, run 31 |

The partition holds eight miss-status entries, so eight walks are outstanding
per host; this is the count that comes nearest the 24,000-cell estimate, and
the design is still well over it (runs/01_sizing.rst). The top is likewise over
its estimate.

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
- The design's assertions hold only once its reset has acted: the partition's
  reset passes three registers of the top, which hold their power-up values
  for three edges. The bench turns assertions off until then.
- Mutants 15, 22, 26 and 91 of the partition are caught only by the
  partition-level bench (`tb/ptc_host_tb.sv`), which does not count at a
  release; the top bench alone catches 27 of 30 and 19 of 20 there.
- The SRAM models have a typical view only, so every slack through an SRAM is
  an estimate with a 10% derate.
- Skew over both levels is met on runs 35 and 38 with little to spare
  (97.4 ps at SS against 100). The timing ECO's session reads a partition pin
  through the partition's timing view, which ends at the pin, and read the
  skew as 85.8 ps at SS; routed, the threshold-voltage ECO's flat probe read
  100.4 ps before its swaps, which closed the rest (runs/25_chain.rst).
- The partition's sign-off reads hold +1.5 ps at FF on input budgets, under
  the 3 ps margin that its ECO keeps. The ECO times those inputs against the
  reference register that its routed stage's SDC names, which on the
  extracted wires arrives 8.5 ps after the mean at FF, while sign-off counts
  from a register at the mean (signoff/pending). The partition's ECO now
  reads the constraints afresh on the extracted wires before repair
  (`ECO_FRESH_CONSTRAINTS`): run 39, that ECO on run 35's routed partition,
  signs off with hold +8.1 ps (runs/25_chain.rst). The top has not been built
  on run 39's views, so `make signoff` at this commit builds the partition's
  ECO and the top from its floorplan again, which has not been run.
- The timing ECO's routing can stop on pins without access point and start
  again with those cells' nets, at 12 to 21 minutes a try; the cells on
  which run 37 stopped are now named ahead (`ECO_ROUTE_INSTS`), and run 38
  routed on its first try.
- The flow's final report times both corners in one session and reads hold
  -0.20 ps on run 38 where sign-off reads +3.0 ps at FF (run 36: -2.76 ps at
  the input `dev_req_valid` against +1.2 ps on the same path); setup agrees
  (+39.23 ps in both on run 38). The paths of run 38's final report were not
  compared one by one.
- Runs 30 and 31 on the earlier outlines were built on the partition's views
  from before its ECO, with two of the top's keys refreshed by hand
  (runs/21_rebuild.rst). `make signoff` now builds in dependency order, and
  runs 35 and 36 were made that way, with the partition's stages up to its
  final report built beforehand by `make host-eco` from the same files
  except the SRAM-edge step, which the chain's ECO stage then added.
- The partition's own cell report (`6_host_cells.rpt`) misses the hold
  buffers that sit under a unit's path (5,888 of 6,242 on run 32); `make
  area-vt` counts them all.
- The partition's abstract, as OpenROAD writes it, covers every pin with an
  obstruction; the top's build cuts them open by script
  (`flow/scripts/host_lef_cutouts.py`), so the hand-off LEF is that cut copy.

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
| `make host-eco`, `make top-eco` | Timing ECO on each level's routed database: repair on its extracted wires, the changed nets routed again, and the final stage rerun; at the top also clock gates sized for slew and extra hold margin across the partitions' edges, in one round, as run 27 was made (a second round, run 28, was stopped in its routing) |
| `make top-swap` | Threshold-voltage ECO on the top's routed database after `make top-eco`: LVT cells made RVT in place, chosen in flat timing sessions of both levels for the clock skew over both levels and the last hold misses, then the final stage and GDS again, with no routing (runs/20_top_swap.rst) |
| `make top-route TOP_ROUTE_PASSES=1` | The top's detailed routing cut after two passes, as in run 18, for a first look at a layout the router does not finish in time |
| `make scan-sim` | Shift simulation through every chain of the final netlists of both levels |
| `make own-checks` | Flat timing across both levels, the clock arrival report, hold-buffer area, SLVT share, utilization and channel widths, and the IR drop of both levels per rail |
| `make handoff HANDOFF_RUN=...` | GDS, cut LEF, Liberty per corner, netlists, SPEF per corner, SDC by level, mode and corner, and pin lists in `build/handoff`, with a manifest naming each file's generator and run, from the signed-off databases and without rebuilding them; `make handoff-pins` writes the committed pin orders from them first |
| `make budget-contexts` | The partition's port budgets in its four placed contexts: worst flat slack across each interface group of each copy beside the partition's own sign-off margin, the four clock pins against the assumed latency, and the Liberty view against flat timing |
| `make signoff` | Both levels in dependency order: the partition through its ECO, its views, the top's floorplan and a check that both sign-off configurations feed the grid at its power sources (`tools/power_sources_check.sh`), the partition's sign-off beside the rest of the top's build through its timing and threshold-voltage ECOs, the top's sign-off, the own checks and the hand-off (outside CI; runs 35 and 36 took 49 minutes for the partition from its clock tree through its ECO, 14 for the ECO again, 3 for the views and the top's floorplan and 2 h 15 min for the top after it, on 12 threads, plus 26 minutes of top sign-off and 14 of own checks) |

Build results go to `build/`, which may be a link to a cache folder. `make ci`
(`bash .ci/run`) took 17 minutes on 12 cores from a clean checkout of commit
13f5ab0 with an empty HOME, and 17 minutes on 3 cores at commit 2ab807c beside
the partition's ECO (42 minutes on 2 cores of a loaded machine at commit
07bd784).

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
