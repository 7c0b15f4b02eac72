# Greenshank-PTC

Greenshank-PTC is the PASID translation cache and table walker of one instance
of a multi-host CXL switch, in ASAP7 at 850 MHz. One instance serves four
hosts: device request headers enter on the west edge, are steered by bus
number to the partition of their host, looked up in a four-way cache of 1,024
remap entries, and leave on the east edge with their requester ID and PASID
remapped. Misses walk a two-level PASID table in host memory. The top level
`ptc_top` holds four copies of the hardened partition `ptc_host`.

<img src="doc/images/ptc_top_routed.png" width="480" alt="ptc_top of run 45, routed: four partitions stacked at R0, the top's cells by unit in the west and east strips beside taps and fill, some of the west port's cells spread into the channels between partitions, the AHB-Lite block in the south-east corner, and its three SRAMs">

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0", tagged `v1.0`.
Its layouts are partition run 40 and top run 41, built by `make signoff` from
a clean checkout of commit d149365 into an empty build folder on 12 threads.
The release commit differs from d149365 only in records, documents and
report tools that no build stage reads (runs/26_release.rst lists them), so
`make signoff` at the release builds the same databases.

The partition is signed off. The top is not signed off, and so neither is
the instance, because one sign-off item of the top is still open: its static
IR drop, which the command computes with each partition's whole current
drawn at one node. Every other sign-off check of the top passes, and with the
partitions' current spread along their straps (`make top-ir-spread`) the drop
is within its limit. At the release bars (`signoff run --release`, each level
with its own --out) the partition reads SIGNOFF PASS and the top SIGNOFF
FAIL on the IR item alone, since nothing may stay open at a release
(runs/excerpts/release_bars_run40_41.txt).

## Status

Main holds partition run 44 and top run 45, the layouts of the RTL as it
stands, on the outlines of release 1.0 (doc/plan.rst, Sizes and margins):
`ptc_host` is 342.738 x 54.54 um (18,693 um2) and `ptc_top` 440.424 x
293.76 um (129,379 um2), both inside the specification's die-area goals.
`make signoff` builds both levels in dependency order: the partition through
its timing ECO and clock trim, its views, the top on those views through its
timing and threshold-voltage ECOs, sign-off at both levels, the own checks
and the hand-off views. Runs 44 and 45 were not made by one such call from an
empty build folder; runs/28_trim.rst gives the steps and those taken by
hand.

The partition is signed off. The top is not, and so neither is the
instance, because one sign-off item of the top is still open: its static IR
drop, which the command computes with each partition's whole current drawn
at one node. Every other sign-off check of both levels passes, and so do
the project's own checks, with the top's drop taken from `make
top-ir-spread`:

- `ptc_host` (run 44): SIGNOFF PASS, 28 checks passed, setup +1.7 ps and hold
  +6.4 ps, port registers within 47.1 ps of the mean clock arrival at FF
  (limit 58.8 ps).
- `ptc_top` (run 45, on run 44's final views): SIGNOFF OPEN, 28
  checks passed, setup +14.6 ps at SS and hold +3.0 ps at FF. IR stays open
  as a fault of the command (VSS 3.34%, VDD 4.76% against 2%, at the node
  where it draws each partition's current).
- Own checks: flat timing meets setup and hold in both modes (at SS setup
  +1.7 ps inside the partitions, +386.2 ps between the levels, +14.6 ps
  inside the top; at FF hold +4.0, +3.1 and +3.0 ps). Insertion 591.8 ps at
  SS, skew over both levels 78.9 ps at SS and 94.3 ps at FF, partition clock
  pins within 9.3 and 10.2 ps. Hold buffers 7.87% of the instance's cell
  area, SLVT 10.47% of cells, scan shift through all 8 chains at each level,
  four-state pass. The IR sum misses with sign-off's figure for the top
  (VDD 5.48%) and meets 3% with `make top-ir-spread`'s (VDD 1.69%, VSS 1.61%).

What is still open is listed in `signoff/pending` with its figure and
cause: the top's IR item under its `tool:` row, and the IR sum over both
levels that follows from it. Both levels were signed off at commit
0b694b4. No release has been made from runs 44 and 45: `signoff run
--release`, at whose bars an open item fails, was not run on them. Figures
name the run that made them; runs/ has the table of runs and the records.

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Hit throughput | 100 hits per 100 cycles | 100 | bench `test=workload` in both sign-off runs, runs 44 and 45 |
| Hit latency, west to east port register | at most 10 cycles | 9 | bench, runs 44 and 45 |
| Longest hit in mixed traffic | at most 10 cycles | 9 | bench `test=mixed`, runs 44 and 45 |
| Hits of other hosts while one host has every walk busy | 100 per 100 cycles | 100, while the busy host sends no header (doc/interface.rst, More misses than free walks) | bench `test=pressure`, runs 44 and 45 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off, runs 44 and 45 |
| Mutants caught (all; control logic) | 85% and 70% | partition 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off, runs 44 and 45 |
| No control output unknown after reset | none | none | `make four-state`, runs 44 and 45 and in CI |
| Partition die area | 18,510 to 18,880 um2 | 18,693 um2 (342.738 x 54.54 um) | partition sign-off goals, run 44 |
| Top die area | 127,800 to 131,000 um2 | 129,379 um2 (440.424 x 293.76 um) | top sign-off goals, run 45 |
| Partition utilization, clock tree and hold buffers counted | 54% +/- 1 | 54.5% (51.2% without them) | `make area-vt`, run 44 |
| Channels between partitions | at most 12 um | 10.74 to 10.93 um | `make area-vt`, run 45 |
| Partition sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 44, runs/excerpts/ptc_host_run44_signoff.txt |
| Partition setup and hold, sign-off | 0 or better | setup +1.7 ps, hold +6.4 ps | run 44 |
| Partition clock, sign-off | port registers within 58.8 ps of the mean, clock slew at most 60 ps | 47.1 ps at FF, 40.8 ps of slew at TT | run 44 |
| Partition IR drop | 1% per rail | VDD 0.72%, VSS 0.41% | run 44 |
| Top sign-off (whole run) | SIGNOFF PASS | OPEN, 28 checks passed; IR open as a fault of the command | run 45, runs/excerpts/ptc_top_run45_signoff.txt |
| Top setup and hold, sign-off | 0 or better | setup +14.6 ps at SS, hold +3.0 ps at FF | run 45 |
| Top clock, sign-off | port registers within 58.8 ps of the mean; clock slew at most 60 ps | 33.3 ps at SS, 57.8 ps of slew at TT | run 45 |
| Flat setup across both levels | 0 or better | met: at SS +1.7 ps inside the partitions, +386.2 ps between levels, +14.6 ps inside the top | `make flat-timing`, runs 44 and 45 |
| Flat hold across both levels | 0 or better | met in both modes: at FF +4.0 ps inside the partitions, +3.1 ps between levels, +3.0 ps inside the top; at SS +17.8, +7.4 and +10.0 ps | `make flat-timing`, runs 44 and 45 |
| Clock insertion, both levels | at most 600 ps | 591.8 ps at SS (`u_host2/slot5_header[76]`), 425.4 ps at FF | `make clock-report`, runs 44 and 45 |
| Clock skew over both levels | at most 100 ps | 78.9 ps at SS, 94.3 ps at FF; partition clock pins within 9.3 ps at SS and 10.2 ps at FF (limit 20) | `make clock-report`, runs 44 and 45 |
| Hold buffers | under 10% of cell area | partition 8.20%, top 6.78%, instance 7.87% | `make area-vt`, runs 44 and 45 |
| SLVT share, whole instance | at most 32% of cells | 10.47% of cells | `make area-vt`, runs 44 and 45 |
| IR drop of both levels, per rail | at most 3% | from the sign-off reports VDD 0.72% + 4.76% = 5.48%, VSS 0.41% + 3.34% = 3.75%; with the top's drop from `make top-ir-spread` (VDD 0.97%, VSS 1.20%), VDD 1.69% and VSS 1.61% | `make ir-sum` and `make top-ir-spread`, runs 44 and 45 |
| Cells, partition | about 24,000 (first estimate) | 33,475 synthesized, 41,530 routed; the measured count is the planned size (doc/plan.rst, Cell counts) | run 44 |
| Cells, top's own | about 14,000 (first estimate) | 37,502 synthesized, 47,318 routed, 6,588 of them hold buffers | run 45 |
| Scan shift through every chain | every chain | 8 of 8 (partition, 837 flops a chain), 8 of 8 (top) | `make scan-sim`, runs 44 and 45 |

The partition holds eight miss-status entries, so eight walks are outstanding
per host; this is the count that comes nearest the 24,000-cell estimate, and
the design is still well over it (runs/01_sizing.rst). The top is likewise over
its estimate. Earlier outlines and runs are in runs/index.rst.

## Known weaknesses

- A header whose host has no free park slot goes to the hold queue of the
  west port, with the header accepted right behind it, and the port stays
  closed to every host until the queue is empty. While that host keeps
  sending, every host falls to the rate at which headers leave its
  partition, and a held header's nine cycles count from its release, not
  from its acceptance (doc/interface.rst, More misses than free walks).
- The Murphi models do not model the hold queue at the west port, the
  exact waiting-key compare, old waiting headers or entries that are stale
  from the start, and were not run again on them (doc/model_check.rst).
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
- The bench reads a held header's reload into the west port register from
  the ports alone. For the last header of the hold queue it is exact (the edge
  that raises `dev_req_ready`, when the east port has been empty since
  `host_req_ready` was last low); for the first of two it is only bounded
  (two edges or more after acceptance, and before the port opens), so its
  nine cycles are checked only within that window. The bench also holds the
  park slots plus two to each key, not to each host, since a header's exit
  from its partition shows at no port.
- The top's sign-off of run 45 leaves mutant 19 of its own draw alive (29
  of 30 caught, 20 of 20 of control). It removes the filter term that holds
  a hit back when the header right ahead of it, of the same key, joins the
  wait list in the same cycle. We believe no port sequence lets this term
  decide anything. The two headers are adjacent in the lookup stream and
  read the same cache contents, since fills and invalidation clears travel
  as slots of their own with three empty slots after each invalidation, so
  the header ahead hit too. A hit joins the wait list either because a live
  entry of its key exists while the list is not empty, and then the hit
  behind it matches the same entry, which can neither retire nor turn stale
  on that edge, or because a header of its key is waiting, and then the
  other filter terms hold the hit behind it. The argument was worked by
  hand and not proven by a tool; sign-off's prover, which cuts the SRAMs
  out, gave no verdict. If it holds, the term does no work in the RTL.
  Across the twelve bench runs the term was high at 41 header decisions,
  and another filter term was high each time. Mutants 16, 27 and 92 of the
  partition are caught only by the partition-level bench
  (`tb/ptc_host_tb.sv`), which does not count at a release; the top bench
  alone catches 28 of 30 and 19 of 20 there (run 42).
- The test that catches the top's mutant 20 (`wait_head`, a miss waiting
  alone in each of the lowest eight pool slots) sees only the popped slot
  keeping its waiting bit. The mutant's other effect, a pop of another slot
  clearing a slot's waiting bit while its header still waits, is not tested
  directly, and slots 8 to 19 are reached only as the other tests reach them.
- The SRAM models have a typical view only, so every slack through an SRAM is
  an estimate with a 10% derate.
- The timing ECO's session times new buffers on placement estimates: on
  run 43 it read -1.15 ps after its repair, and -56.1 ps once they were
  routed. The threshold-voltage ECO's setup swaps recover that without
  routing, RVT to LVT and, since run 45, LVT to SLVT, although the top's own
  flow maps to LVT and RVT alone. On run 45 its probe read +1.66 ps of setup
  at SS, short of its own 10 ps goal. Its later-capture-clock tries broke
  hold and were taken out (runs/27_mend.rst).
- The threshold-voltage ECO leaves the clock cells alone for skew when the
  partitions' own sinks spread over the limit, as on run 43. Its guards
  still list 33 clock pins over their 72 ps slew guard at SS on run 45;
  sign-off's clock slew at TT (limit 60 ps) passes.
- The partition's clock pins are reached at 269.5 to 279.4 ps at SS and its
  latest sinks 308 to 313 ps after them (runs 44 and 45), over the plan's
  split of 200 and 300 ps. Insertion (591.8 ps) and skew meet their limits
  all the same, with 8.2 ps of insertion to spare.
- Partition hold at sign-off is +6.4 ps on run 44 (+7.9 ps before the clock
  trim), under the 8 ps that its ECO repairs to; the trim's own session read
  7.9 ps before and after its swaps.
- The partition's clock trim takes late groups to SLVT in place, and nine
  groups stay later than its target on run 44, each with every cell of its
  own clock path at SLVT. The skew over both levels at FF (94.3 ps) leaves
  5.7 ps to the limit.
- Hold at the top is +3.0 ps at FF in sign-off and flat timing, and no more.
  The timing ECO repairs hold to 5 ps in its session (`ECO_HOLD_MARGIN`); the
  threshold-voltage ECO takes a round of swaps only while its flat probe
  keeps every hold path at 3 ps or more (`flow/scripts/top_swap.py`,
  `--hold-margin`), which is the margin left.
- The top's sign-off draws the partitions' current from the partition's own
  sign-off run in `build/signoff/ptc_host`. Run without it, as the first
  attempt at run 41's sign-off was, it counts each partition at 0 mW with
  only a note, and read IR drop VDD 0.96% as a pass. `make signoff` runs the
  partition's sign-off first.
- The timing ECO's routing can stop on pins without access point and start
  again with those cells' nets, at 10 to 26 minutes a try. Runs 41 and 43
  stopped once each (DRT-1231 on `u_egress/queue[14][84]` and
  `u_egress/station_header[189]`, SE) and routed on their second try, as
  did run 42's partition ECO (`u_park_buffer/slot_header[2094]`, D). The
  cells of earlier stops are named ahead (`ECO_ROUTE_INSTS`).
- The flow's stock final report (`6_finish.rpt`) reads the SPEF once for both
  corners, so its fast corner is off sign-off's by a few ps (on run 38 it
  read hold -0.20 ps where sign-off read +3.0 ps). `make top-final-timing`
  reads it for each corner; on run 45 it reads setup +14.59 ps and hold
  +3.01 ps at the endpoints where sign-off reads its worst
  (`u_ingress/s1_bound`, D, and `u_egress/queue[13][48]`, SI). Only the
  worst endpoints were compared, not the paths one by one. The partition's
  final stage reads each corner in the same way in `6_host_timing.rpt`.
- Runs 30 and 31 on the earlier outlines were built on the partition's views
  from before its ECO, with two of the top's keys refreshed by hand
  (runs/21_rebuild.rst). Since runs 35 and 36, `make signoff` builds in
  dependency order, and runs 40 and 41 were built that way from a clean
  checkout. Runs 42 and 43 were built by its chain in an empty folder, but
  the chain was cut once and its last steps run by hand, and one key of the
  top's timing ECO was written back by hand after a comment-only change
  (runs/27_mend.rst). Runs 44 and 45 added the clock trim and the SLVT
  swaps in that folder, with two keys of the top written again under new
  input names and the same contents, and the partition ECO's results copied
  once to the names that its rule now keeps (runs/28_trim.rst).
- Every ECO script in the tree is part of `make signoff` and ran on runs 44
  and 45; none is kept outside the build. The threshold-voltage ECO of
  release 1.0 (run 41) is `flow/scripts/top_swap.py` at commit d149365.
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
| `make host-clock` | Clock trim on the partition after its timing ECO: the cells that clock only its late groups take a faster flavour in place, then the final stage and GDS again, with no routing (runs/28_trim.rst) |
| `make top-final-views` | The partition's Liberty views and LEF from its final database, which the top's threshold-voltage ECO, sign-off, own checks and hand-off read; `make top-abstract` writes those of its database after the timing ECO, which the top's layout is built on |
| `make top-swap` | Threshold-voltage ECO on the top's routed database after `make top-eco`, chosen in flat timing sessions of both levels: LVT cells made RVT for the clock skew over both levels and the last hold misses, and data cells on paths that miss setup made one flavour faster (RVT to LVT, LVT to SLVT), then the final stage and GDS again, with no routing (runs/20_top_swap.rst, runs/28_trim.rst) |
| `make top-route TOP_ROUTE_PASSES=1` | The top's detailed routing cut after two passes, as in run 18, for a first look at a layout the router does not finish in time |
| `make scan-sim` | Shift simulation through every chain of the final netlists of both levels |
| `make own-checks` | Flat timing across both levels, the clock arrival report, hold-buffer area, SLVT share, utilization and channel widths, and the IR drop of both levels per rail |
| `make handoff HANDOFF_RUN=...` | GDS, cut LEF, Liberty per corner, netlists, SPEF per corner, SDC by level, mode and corner, and pin lists in `build/handoff`, with a manifest naming each file's generator and run, from the signed-off databases and without rebuilding them; `make handoff-pins` writes the committed pin orders from them first |
| `make budget-contexts` | The partition's port budgets in its four placed contexts: worst flat slack across each interface group of each copy beside the partition's own sign-off margin, the four clock pins against the assumed latency, and the Liberty view against flat timing |
| `make signoff` | Both levels in dependency order: the partition through its timing ECO and clock trim, its views, the top's floorplan and a check that both sign-off configurations feed the grid at its power sources (`tools/power_sources_check.sh`), the partition's sign-off beside the rest of the top's build through its timing and threshold-voltage ECOs, the top's sign-off, the own checks and the hand-off (outside CI; runs 40 and 41, from a clean checkout on 12 threads: 67 minutes for the partition from its sources through its ECO, 3 for the views and the top's floorplan, 1 h 48 min for the top from placement through its threshold-voltage ECO, 27 minutes of top sign-off, 14 of own checks and 6 for IR spread, scan and hand-off; runs/26_release.rst. Runs 42 and 43 took 2 h 37 min for the partition beside bench runs, 2 h 17 min for the top through its final stage, 1 h 40 min for the timing ECO and 30 min for the threshold-voltage ECO; runs/27_mend.rst. On runs 44 and 45 the clock trim took 10 minutes and the threshold-voltage ECO 27; runs/28_trim.rst) |
| `make top-final-timing` | The top's final timing with the extracted parasitics read for each corner, on the final database as it is |
| `bash tools/excerpts.sh H T ORIGIN LOG` | The run record's excerpts under `runs/excerpts` (sign-off of each level, own checks, budgets, release bars) from a chain's logs and reports |

Build results go to `build/`, which may be a link to a cache folder. `make ci`
(`bash .ci/run`) took 10 minutes on 12 cores from a clean checkout of commit
179c25f with an empty HOME, and 20 minutes on 3 cores at commit e8caac5 beside
the partition's build of run 40. `bash .ci/run` with an empty HOME, its
package installation included, took 22 minutes on 12 cores at commit
98e2b81 and passed.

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
