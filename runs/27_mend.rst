Mended RTL: both levels again (runs 42 and 43)
==============================================

Runs 42 (``ptc_host``) and 43 (``ptc_top``) are the layouts of the mended RTL:
the level-1 read table with a place for every host and entry, waiting headers
marked old at an invalidation and walked stale, the exact waiting-key compare,
the completion that waits for the headers ahead in the egress queue, and the
west port's park credits taken per host with a hold queue of two headers
(doc/plan.rst, doc/interface.rst). The layout chain (``tools/signoff_all.sh``,
12 threads) started in an empty build folder from commit 67ed1f0 and was
moved to commit 44d36e0 before the top's synthesis. The partition's RTL is
the same at both commits, since only ``ptc_ingress`` (a module of the top)
changed between them. The threshold-voltage ECO and every sign-off run came
later, from the commits named below, with the layout stages before them as
the chain built them.

The chain was cut by the end of a working session in the top's timing ECO,
which then ran again from its start. The threshold-voltage ECO was stopped and
started again six times as its script changed (below), and the run of
record was made from commit 7d20b1f. One restart came from a comment added
to ``mk/top.mk``, which the timing ECO's key reads: that stage began again,
and was stopped within a minute, in the partition sink step that precedes
its repair. The comment was taken out, and the timing ECO's key
(``build/ptc_top/eco.sha1``) was written back by hand with the hashes of its
inputs, which were then the same as when the ECO had run, and with a date
older than the stage's result, so that the ECO's database of 16:22 stood. Its
partition sign-off ran with the bench of release
1.0, whose model still knew a single hold register, and failed bench,
coverage, mutants and gatesim on five runs for that reason alone
(``fill`` seed 2, ``mixed`` seeds 4 and 5, ``pressure`` seeds 8 and 9,
``rebind`` seed 12). Every other check passed. Both sign-off runs of record
were made again with the bench for the hold queue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Partition, sources to the ECO's final stage
     - 2 h 37 min beside bench runs (synthesis 2, floorplan 2, placement 9,
       clock tree 16, global route 18, detailed route 58, ECO and final 50)
     - synthesis 33,475 cells; clock sinks balanced 286.7 to 344.0 ps;
       detailed route 0 violations after 7 passes (15,461 after the first);
       ECO 32 hold buffers, 34 cells new or resized, routed on its second
       try (the first stopped on DRT-1231 at
       ``u_park_buffer/slot_header[2094]``, D); final setup +1.68 ps
   * - Views and top floorplan
     - 6 min
     - power sources of both configurations checked
   * - Top, placement to final
     - 2 h 17 min (placement 12, clock tree 14, global route 24, detailed
       route 77, final 10)
     - final setup -56.08 ps (``6_finish.rpt``)
   * - Top timing ECO
     - 1 h 40 min, second start
     - 1,200 hold buffers, 1,379 cells new or resized; routed on its second
       try (the first stopped on DRT-1231 at
       ``u_egress/station_header[189]``, SE), 0 violations; final setup
       -56.08 ps at SS to ``u_ingress/park_count[6]``
   * - Top threshold-voltage ECO
     - 30 min (5 rounds of its probe, then the swaps, the final stage and
       the GDS)
     - 93 cells RVT to LVT (round 3 of 4); final setup -12.00 ps at SS,
       TNS -18.35 ps (``6_finish.rpt``)

Setup at the top
----------------

After the timing ECO the top misses setup at SS on the west port's credit
paths. The worst starts at the hold queue's read pointer, runs through five
levels of buffers that fan it out to the queue's head select (440 ps, with
wire delays up to 35 ps a net), the binding copy's host select and the park
take, and ends at a park count::

  Startpoint: u_ingress/hold_read$_SDFF_PN0_
  Endpoint: u_ingress/park_count[6]$_SDFF_PN0_
     3   14.84   65.50   70.71  638.09 ^ u_ingress/hold_read$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
     2   20.26   77.75   83.48  929.95 ^ u_ingress/place6780/Y (BUFx5_ASAP7_75t_R)
                               1669.46   data arrival time
                                -56.08   slack (VIOLATED)

The ECO's own session read -1.15 ps after its repair, on placement-based
wires for the new buffers. The read pointer's register is also clocked
25 ps after the credit counts (mean arrival 538.6 against 513.2 ps at SS),
since the two sit under different taps of the west strip. Twenty-three
endpoints missed, all of them credit and hold-queue state of ``u_ingress``.

The threshold-voltage ECO swapped only from LVT to RVT, for skew and hold.
We gave it a setup direction: an RVT data cell on a path that misses before
any swap becomes LVT, and a path with none left gets its capture register
clocked later by a slower clock cell that its launch clock does not pass.
Each try ran from the timing ECO's database:

.. list-table::
   :header-rows: 1

   * - Try
     - Worst setup at SS in the probe (ps)
     - Worst hold at FF (ps)
     - Why it was stopped
   * - Skew swaps as in release 1.0
     - -56.1, -67.6, -55.6 in rounds 0 to 2
     - 1.29, -1.48, -0.88
     - no setup direction; the skew swaps delayed the launch clocks
   * - RVT data cells made LVT, skew swaps at FF
     - -56.1, -37.8, -28.5 by round 3
     - down to 1.16
     - the skew swaps still delayed ``hold_read``
   * - Later capture clocks, nearest the port
     - -22.2 in round 1
     - -5.13
     - the capture clock's cells also clock ``released_header``
   * - Later capture clocks, nearest the register, and kept while hold
       repair has a cell left
     - -19.4, -34.7, -21.3 in rounds 1 to 3
     - -1.54, -1.23, -1.61
     - the leaves are shared with ``bound`` and ``bus_host`` scan inputs,
       and the pushes turned the launch of other owed paths late
   * - RVT data cells made LVT alone (of record)
     - -56.1, -26.3, -25.6, -12.0, -12.0 in rounds 0 to 4
     - 3.01
     - nothing more to change; round 3 applied

The try of record keeps hold and leaves three endpoints under zero. The
top's flavours are LVT and RVT only, so no faster cell is left on those
paths without resizing, which needs routing. The picture of run 43 shows
part of the west port's logic spread along the channels between the
partitions, which is where the read pointer's long nets run. The mend is in
the next top layout: the queue head's host and credit registered ahead of
the release, or the west port's cells kept together.

Skew over both levels
---------------------

The partition's own sinks spread over 112.5 ps at SS in the flat probe
(partition sign-off: 98.6 ps inside one copy), against 100 ps over both
levels. The latest are the eleven stage-5 registers behind one clock gate
(``slot5_header``, ``slot5_entry``, ``slot5_kind``, ``slot5_mode``), about
85 ps after the partition's median, behind the delay buffer that the
partition's clock balancing put ahead of the gate::

  clkbuf_leaf_48_clk/Y (BUFx16f_ASAP7_75t_L)      48.86  1378.49
  clkdelay_5367384/Y (BUFx10_ASAP7_75t_R)         94.86  1473.36
  _2851__split17/GCLK (ICGx4_ASAP7_75t_L)         32.15  1505.51
  slot5_header[76]$_DFFE_PP_/CLK                   3.40  1508.91

No arrival of the top's registers can bring the skew under 100 ps, so the
threshold-voltage ECO now leaves the clock cells alone for skew once the
partitions' sinks alone spread over the limit. The mend is in the
partition's clock balancing, which needs a new partition and a new top.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ptc_host, run 42
     - ptc_top, run 43
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 27 passed, open: slack and ir
   * - Commit of the sign-off run
     - 9739181
     - d1cc543
   * - Setup at SS
     - +1.7 ps
     - -12.0 ps, 3 of 20,245 endpoints (open)
   * - Hold at FF
     - +7.9 ps
     - +3.0 ps
   * - Port registers from the mean clock arrival (limit 58.8 ps)
     - 51.2 ps at FF
     - 33.3 ps at SS
   * - Clock slew at TT (limit 60 ps)
     - 40.8 ps
     - 57.8 ps
   * - IR drop
     - VDD 0.72%, VSS 0.39% (limit 1%)
     - VDD 4.75%, VSS 3.34% (limit 2%), open under its ``tool:`` row
   * - Power
     - 39.4 mW
     - 182.4 mW, the four partitions included
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 26 of 30, 19 of 20 (1, 19, 20, 28 and 101 survive)

The IR item was tried again with signoff 1.6d and reads as before, to
0.05%: the command still draws each partition's current at one node. The
lines are in runs/excerpts/ptc_host_run42_signoff.txt and
ptc_top_run43_signoff.txt.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 42 and 43
     - Runs 40 and 41
   * - Flat setup at SS, inside the partitions, between levels, inside the top
     - +1.7, +386.1, -12.0 ps (fail)
     - +7.1, +326.2, +19.4 ps
   * - Flat hold at FF, the same classes
     - +4.0, +3.1, +3.0 ps
     - +4.5, +3.1, +3.1 ps
   * - Clock insertion at SS
     - 628.3 ps (fail)
     - 559.7 ps
   * - Skew over both levels, SS and FF
     - 112.5, 109.4 ps (fail)
     - 95.8, 98.3 ps
   * - Partition clock pins, SS and FF
     - within 9.3, 10.2 ps
     - within 4.1, 5.2 ps
   * - Partition utilization
     - 54.5%
     - 53.8%
   * - Hold buffers, instance
     - 7.87% of cell area
     - 7.79%
   * - SLVT, instance
     - 10.40% of cells
     - 10.96%
   * - IR sum with sign-off's top figure, VDD and VSS
     - 5.47%, 3.73% (fail)
     - 5.52%, 3.94% (fail)
   * - IR sum with ``make top-ir-spread``
     - 1.69%, 1.59%
     - 1.69%, 1.79%
   * - Scan shift
     - 8 of 8 chains at each level
     - 8 of 8
   * - Four-state after reset
     - pass
     - pass

``make four-state`` synthesized the partition again, since its key still
held ``ptc_ingress.sv`` of commit 67ed1f0, and the netlist's key stayed as
it was (``netlist.sha1`` unchanged), so no later stage of the partition was
due. The excerpts are in runs/excerpts/own_checks_run42_43.txt. The hand-off
(``make handoff HANDOFF_RUN="runs 42 and 43"``) wrote 36 files, and the pin
orders did not change. ``make budget-contexts`` passes in all four sessions
(``func`` and ``shift`` at SS and FF).

Not run or left alone
---------------------

- The chain as one uninterrupted ``make signoff``: it was cut twice, and the
  threshold-voltage ECO, both sign-off runs, the own checks and the hand-off
  were run with the chain's commands afterwards.
- ``make top-final-timing`` on these runs.
- The top's mutants 1, 19, 20, 28 and 101 survive its bench (the partition's
  bench catches all 30 of its own draw); they are listed in the README.
- The Murphi models were not updated for the mends or run again.
