The top's clock balanced on the partitions' sinks (runs 35 and 38)
==================================================================

Run 38 is the top of the fourth chain on the frozen outlines, built by
``make signoff`` from the files of commit 0285c5f on 12 threads. Only the
top's timing ECO had new inputs, so the chain ran the top again from its
timing ECO on, on the views of run 35's partition database (the partition's
stages were not run again). The partition's sign-off was run again beside it,
with run 35's verdict. Both sign-off runs and the own checks read these
databases.

What changed since run 37
-------------------------

All in the top's timing ECO (``flow/scripts/top_eco_clock.tcl``, settings in
``flow/ptc_top/eco.mk``), following what run 37 showed
(runs/24_chain.rst):

- An early partition clock pin takes one or two delay buffers in front of the
  repeater that drives its run net (``clk_run_u_hostN``), not right at the
  pin. The run net keeps its driver and its wire, so the edge at the pin keeps
  its slew, and the partition's timing view, which ends at the pin, reads the
  delay that flat timing reads inside the partition. Run 37's ``BUFx10`` at
  ``u_host0/clk`` had sped the partition's own first stages up by 23 ps at SS.
  No pin may end later than the latest at SS, which sets the insertion over
  both levels; a pin within ``ECO_CLOCK_PIN_TOLERANCE`` (8 ps) of the latest
  at both corners is left alone.
- The window that the top's registers are padded into counts each partition's
  sinks from its own clock pin as the session reads it, plus its insertion,
  plus its earliest and latest sink taken midway between early and late
  arrival, as the clock report and the port budgets read a register. A new
  script, ``flow/scripts/host_sinks.tcl``, writes these for each corner in a
  session of its own from the partition's database, constraints and
  parasitics, ahead of the ECO: -23.9 to +44.6 ps around an insertion of
  223.5 ps at SS, -18.7 to +48.4 ps around 146.7 ps at FF. The views' own
  ``.sinks`` files, which run 37's window used, hold the earliest early and
  latest late arrival (-39.5 to +65.1 ps at SS), which made the window 36 ps
  narrower and took the top's registers 62 ps later than needed.
- The window is also kept within ``ECO_CLOCK_PORT_SPAN`` (40 ps) of the
  partitions' registers' mean, so that the top's own mean lands near it and
  the port registers stay within sign-off's 58.8 ps of the top's mean.
  ``ECO_CLOCK_SKEW`` is 90 ps.
- A unit later than its window loses the delay buffer in front of it where
  that brings it nearer its windows at both corners: one of this script's, or
  one of the clock tree step's own delay chains (``clk_delay*``, 9 to 13
  ``BUFx2`` in front of each west port gate), where it drives that unit
  alone. None was needed in this run.
- The clock gates' slew sizing runs again after the balancing, since a delay
  buffer in front of a gate drives its clock input more slowly than the tree
  did (run 37's slew misses at TT were behind such gates).
- ``ECO_ROUTE_INSTS`` names the two cells on whose pins the ECO's router had
  stopped in run 37's first two tries (``u_egress/station_header[42]``,
  ``u_dir_cache/valid[0][108]``), so that their nets are routed again from the
  first try.

The balancing was tried on run 36's routed top, in sessions that stop after
it, before the chain. Without the span, the west port's registers ended
67.7 ps after the top's mean at SS; with 45 ps, 55.6 ps; with 40 ps, 48.8 ps.

Top, run 38
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Up to the final stage
     -
     -
     - as run 36 (same inputs)
   * - Timing ECO, clock
     -
     -
     - pins: ``u_host0`` with one ``BUFx8`` before ``clk_run_u_host0``,
       ``u_host1`` with two ``BUFx3`` before ``clk_run_u_host1``, the others
       none; read in the session at 259.5, 260.6, 261.9, 255.2 ps at SS and
       183.3, 178.7, 192.1, 185.1 ps at FF; windows 442.8 to 522.8 ps at SS
       and 297.2 to 371.5 ps at FF; 61 delay buffers (33 at taps, 28 at
       clock gates; run 37: 119); the session's top registers 444.2 to
       521.0 ps at SS around 472.2 ps
   * - Timing ECO, repair
     - +24.8
     - +5.0 (its session, with its margins)
     - 2,287 hold buffers (run 37: 1,288); 2,424 cells new or resized,
       4,666 nets routed again
   * - ECO routing
     -
     -
     - 0 violations on the first try, 21 minutes
   * - Threshold-voltage ECO
     -
     -
     - its flat probe read skew over both levels 100.4 ps at SS and 101.1 ps
       at FF and hold -2.72 ps at FF (51 endpoints) before any swap; round 6
       of 12 applied (158 cells made RVT), whose probe read skew 97.4 / 96.6
       ps and hold +3.04 ps at FF; its guards still name 16 clock pins over
       its own 72 ps at SS (sign-off's limit is 60 ps at TT)
   * - Final report after the threshold-voltage ECO (flow's own, both
       corners in one session)
     - +39.2
     - -0.2
     - not compared path by path with sign-off's
   * - Sign-off
     - +39.2
     - +3.0 (FF)
     - SIGNOFF FAIL in the chain only on the two pending rows for run 37's
       hold and slew misses, under which nothing fails any more; with them
       taken out, SIGNOFF OPEN, 29 checks passed, IR open (below)

From the views to the end of the threshold-voltage ECO the top took 61
minutes (timing ECO session and the partition's sinks 3, routing 21, final
report and GDS 5, threshold-voltage ECO 29, of which constraints and final
report 4). Its sign-off took 23 minutes, the own checks 13.

Sign-off in the chain (``--record``, runs/excerpts/ptc_top_run38_signoff.txt)::

    fail pending/hold/*: nothing fails under the pending row ptc_top:slack:hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row ptc_top:clocks:slew/*: remove the row
    fail drop/VSS: 3.3683 % (at most 2), 23.6 mV at u_host3 (197.289, 48.891) [open: tool: ...]
    fail drop/VDD: 4.7957 % (at most 2), 33.6 mV at u_host1 (197.289, 179.835) [open: tool: ...]
    SIGNOFF FAIL ptc_top (not signed off): 26 passed; failed: slack, clocks; open: ir

The two rows were taken out of ``signoff/pending``, and the IR row's figures
brought to this run. ``signoff run --only slack,clocks,ir`` (its own
``--out``) then read slack and clocks PASS and IR OPEN, and the whole sign-off,
run again on the same databases (``-j 12``, its own ``--out``, 24 minutes),
read::

    SIGNOFF OPEN ptc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

This is the first top on the frozen outlines whose only open item is the IR
drop under its ``tool:`` row.

Own checks on runs 35 and 38
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Runs 35 and 38
     - Runs 35 and 37
   * - Flat setup, SS, inside partitions / between levels / inside the top
     - 0 or better
     - +6.8 / +329.2 / +25.0 ps
     - +6.8 / +333.0 / +31.6 ps
   * - Flat hold, FF, inside partitions / between levels / inside the top
     - 0 or better
     - +4.5 / +3.2 / +3.0 ps
     - +4.5 / -24.4 / -4.7 ps
   * - Flat hold, SS, inside partitions / between levels / inside the top
     - 0 or better
     - +13.8 / +50.5 / +8.9 ps
     - +13.8 / -18.5 / -19.3 ps
   * - Flat timing in shift
     - 0 or better
     - met (hold as in func)
     - hold missed
   * - Clock insertion, both levels
     - 600 ps
     - 592.6 ps at SS, 428.5 ps at FF
     - 592.1 ps at SS, 428.2 ps at FF
   * - Clock skew over both levels
     - 100 ps
     - 97.4 ps at SS, 96.7 ps at FF
     - 105.1 ps at SS, 104.3 ps at FF
   * - Skew between the partition clock pins
     - 20 ps
     - 8.2 ps at SS, 11.8 ps at FF
     - 18.5 ps at SS, 26.9 ps at FF
   * - Hold buffers, share of cell area
     - under 10%
     - partition 7.90%, top 7.93%, instance 7.90%
     - 7.90%, 6.69%, 7.66%
   * - SLVT share, instance
     - 32% of cells
     - 10.93%
     - 10.98%
   * - IR over both levels, from sign-off
     - 3% per rail
     - VDD 0.72% + 4.80% = 5.52%, VSS 0.57% + 3.37% = 3.94%
     - the same
   * - IR over both levels, the top's share from ``make top-ir-spread``
     - 3% per rail
     - VDD 0.72% + 0.97% = 1.69%, VSS 0.57% + 1.22% = 1.79%
     - the same

Scan shift (8 of 8 chains at each level), four-state and ``make handoff``
passed. ``make own-checks`` fails on ir-sum alone, which takes the top's
share from sign-off's one-node figure (its ``tool:`` row). The excerpt is
runs/excerpts/own_checks_run35_38.txt.

The partition pins, read inside each partition (``clkbuf_regs_0_/A``), now
agree with the ECO's session to 2.6 ps at SS: 262.1, 263.7, 262.2, 255.5 ps
against the session's 259.5, 260.6, 261.9, 255.2 ps. The partitions'
registers lie at 497.1 to 507.4 ps (means) at SS, the top's at 479.8 ps,
so the flat session's port budgets, which count from the mean over both
levels, and the top's sign-off, which counts from the top's own registers,
stand 17.6 ps apart, the top's mean the earlier. In run 37 the top's mean
stood 24.3 ps after the mean over both levels, and the worst of its flat hold
misses inside the top at SS was a port path (``dev_req_header[81]`` to
``u_ingress/s0_header[81]``), timed against a partition register.

What the margins are
--------------------

Both closures are narrow: skew over both levels 97.4 ps against 100, flat
hold +3.0 ps at FF inside the top and +3.2 ps between the levels, sign-off
hold +3.0 ps at the top. The ECO's session read the skew as 85.8 ps at SS and
90.3 ps at FF; routed, the threshold-voltage ECO's flat probe read 100.4 and
101.1 ps before its swaps, so about 11 to 15 ps came from the routing of the
delay buffers' nets and from what the session cannot see inside the
partitions. The threshold-voltage ECO closed the rest with 158 swaps.

Still open
----------

- IR over both levels, under its ``tool:`` row (signoff 1.6d, tried again on
  run 38: the same figures).
- The partition's sign-off hold margin stays +1.5 ps at FF, under the 3 ps
  that its ECO keeps (``host_hold_margin`` in ``signoff/pending``). The worst
  paths are input budgets (``lookup_dir_base[21]`` to ``slot3_dir_base[21]``).
  The ECO's session reads ``5_route.sdc``, whose input delays count from
  ``u_park_buffer/slot_header[726]``, the register nearest the mean on the
  routed stage's estimated wires. On the extracted partition it arrives at
  155.3 ps at FF against a mean of 146.7 ps, while the constraints read
  afresh at the end of the ECO name ``u_miss_file/keys[21]`` (145.5 ps) and
  sign-off ``u_walker/payload[90]`` (146.8 ps), so the ECO read these paths
  about 8.5 ps better than sign-off does. The fix is to read the
  constraints afresh on the extracted wires before repair, at both levels
  (the top's session also counted from its routed stage's register, 18.6 ps
  before its mean once balanced). After this chain the partition's ECO was
  given that (``ECO_FRESH_CONSTRAINTS`` in its configuration). A session
  that stops after repair, on run 35's routed partition, read hold -1.91 ps
  before repair (+1.92 ps with ``5_route.sdc``) and +8.12 ps after, with 39
  hold buffers (run 35: 63), counting from ``u_remap/result_header[42]``.
  The top's ECO keeps ``5_route.sdc``, since its clock balancing moves the
  mean after the constraints would be read.

Partition, run 39
-----------------

With that change (commit 0fad9c9) the partition's timing ECO was run again
on run 35's routed partition, in a build folder of its own so that the
databases of runs 35 and 38 stay as signed off, and the partition signed off
there (``-j 12 --record``, 6 minutes;
runs/excerpts/ptc_host_run39_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 35
     - Run 39
   * - ECO session: hold before repair, after
     - +1.92, +8.12 ps (``5_route.sdc``)
     - -1.91, +8.12 ps (constraints read afresh)
   * - Hold buffers added by the ECO
     - 63
     - 39
   * - ECO routing
     - 0 after 6 passes
     - 0 on the first try
   * - Sign-off
     - SIGNOFF PASS, setup +7.4 ps, hold +1.5 ps
     - SIGNOFF PASS, setup +7.8 ps, hold +8.1 ps

The worst hold path at sign-off is now an output (``u_remap/result_header[100]``
to ``result_header[100]``, +8.1 ps at FF), so the 3 ps that the ECO keeps is
met at sign-off. The top has not been built on run 39's views. Since they
differ from run 35's, ``make signoff`` at this commit builds the partition's
ECO again and the top from its floorplan, which was not run here: the
databases of record stay runs 35 and 38.
- ``make signoff`` from a clean checkout was not run. ``signoff run
  --release`` was run on the databases of runs 35 and 38 from this checkout
  (not a release commit, nor a clean-checkout build), each with its own
  ``--out`` (runs/excerpts/release_bars_run35_38.txt)::

      SIGNOFF PASS ptc_host: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF FAIL ptc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

  At the release bars nothing may be open, so the IR item under its
  ``tool:`` row fails the top.
