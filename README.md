# Greenshank-PTC

Greenshank-PTC is the PASID translation cache and table walker of one instance
of a multi-host CXL switch, in ASAP7 at 850 MHz. One instance serves four
hosts: device request headers enter on the west edge, are steered by bus
number to the partition of their host, looked up in a four-way cache of 1,024
remap entries, and leave on the east edge with their requester ID and PASID
remapped. Misses walk a two-level PASID table in host memory. The top level
`ptc_top` holds four copies of the hardened partition `ptc_host`.

<img src="doc/images/ptc_top_routed.png" width="480" alt="ptc_top of run 31, routed: four partitions stacked at R0, the top's cells by unit in the west and east strips, the AHB-Lite block in the south-east corner, and its three SRAMs">

## Status

First full pass. The RTL is frozen at commit 53cb798 (doc/plan.rst, RTL
freeze). Both levels of record were rebuilt from the committed files of
commit 092423b on a new machine, and every figure compared came out as in
the earlier runs (runs/21_rebuild.rst).

The partition `ptc_host` of record is run 30, the rebuild of run 26: the
routed database after the timing ECO stage (`make host-eco`), which repaired
setup by sizing, added 91 hold buffers and the missing port buffer on
`scan_out[4]`, and routed one clock via again under a cut keep-out
(runs/17_host_eco.rst). Its whole sign-off run gives SIGNOFF PASS with 27
checks passed (runs/excerpts/ptc_host_run30_signoff.txt): setup +7.7 ps,
hold +5.9 ps, DRC and LVS clean.

The top `ptc_top` of record is run 31, the rebuild of run 29: the first top
built on views of the routed partition (run 24, runs/18_top_run24.rst),
through one round of the top's timing ECO (run 27, runs/19_top_eco.rst) and
the threshold-voltage ECO (`make top-swap`, runs/20_top_swap.rst), which
made 155 of the top's cells RVT in the routed database, with no routing:
82 clock buffers, so that the top's registers are clocked with the
partitions' (skew over both levels 84.3 ps at SS, was 130.8 ps), and 73
cells on the last hold paths. Its whole sign-off run
(runs/excerpts/ptc_top_run31_signoff.txt) gives SIGNOFF OPEN: 28 checks
pass, slack, clocks, drc and lvs among them (setup +30.3 ps, hold +3.1 ps),
and IR is open. The sign-off command draws each partition's whole current at
one node at its centre, where the top reads VSS 6.27% and VDD 5.50% against
2%. That item stays open as a fault of the command (`tool:` in
`signoff/pending`), and our own check `make top-ir-spread`, which spreads
each partition's current along its straps, stands in (VDD 0.96%, VSS
1.30%). Nothing is signed off at the top until that item closes. Across both
levels, flat timing meets setup and hold in both modes at both corners, and
the clock report meets insertion and skew; the IR sum over both levels
meets 3% only with the own check's figure for the top. What fails is listed in
`signoff/pending` with its figure. Figures name the run or commit that made
them; runs/ has the table and the records.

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
- The top's hold margin is thin: +3.1 ps at FF in sign-off, +2.8 ps in flat
  timing across the partitions' edges. The flow's own final report on the
  swapped database reads -2.7 ps at FF on an AHB-Lite input path, since the
  SDC that the flow writes keeps the port reference register chosen before
  the swaps; sign-off reads the constraints afresh and passes it.
- The top's build keys on the partition's database, so `make signoff` builds
  the top only after the partition's ECO; runs 24 and 31 were built on the
  views of the partition before its ECO, beside it, with two of the top's
  keys refreshed by hand (runs/21_rebuild.rst).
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
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and pin lists in `build/handoff` |
| `make signoff` | Every level from a clean build to GDS through its ECO stages (`host-eco`, `top-eco`, `top-swap`), `signoff run` at both levels and the own checks (outside CI; about four hours in a row on this machine, from the stage times in runs/21_rebuild.rst) |

Build results go to `build/`, which may be a link to a cache folder. `make ci`
(`bash .ci/run`) took 42 minutes on 2 cores of a loaded machine from a clean
checkout of commit 07bd784 with an empty HOME.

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
