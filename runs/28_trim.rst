Clock trim and SLVT setup swaps (runs 44 and 45)
================================================

Runs 44 (``ptc_host``) and 45 (``ptc_top``) are runs 42 and 43 with two ECOs
that need no routing. The partition's clock trim makes the late clock groups
of the routed partition earlier, and the top's threshold-voltage ECO may now
take a data cell from LVT to SLVT for setup. Both were made in the build
folder of runs 42 and 43, and every stage before them stands as that chain
built it.

Cause
-----

Run 43 left three items open (runs/27_mend.rst). The skew over both levels
was 112.5 ps at SS and the insertion 628.3 ps, both at eleven stage-5
registers of the partition. Those sit behind a delay buffer that the clock
balancing put ahead of their clock gate while the gate's group was early on
placement estimates. Routed, the group came out 85 ps after the median. A
second group of two park-buffer registers sat behind the same kind of buffer
off the same leaf. The top's setup missed by 12.0 ps at SS on three credit
paths of the west port's hold queue, with every data cell on them already
LVT.

Partition clock trim
--------------------

``make host-clock`` (``flow/scripts/host_clock_trim.tcl``) reads the
partition after its timing ECO with its extracted parasitics. It groups the
clock sinks by the cell that drives them, and takes as late every group whose
mean arrival at SS is past the balancing's target (the 97% quantile) by more
than half its window. Each cell of the clock path that clocks only late
groups, from the group's driver up to the first branch, takes the next faster
flavour of the same cell in place, RVT to LVT and LVT to SLVT, if its pins
still meet the routed vias. A round is taken back if hold falls below 8 ps
or below the ECO's own result, or setup below zero. Two rounds swapped 19
cells, the two delay buffers twice::

  Clock sinks: 6704, 281.9 to 393.1 ps, target 325.4 ps, late beyond 337.4 ps
  Worst setup 1.7 ps, worst hold 7.9 ps
  Round 1: 390.7 ps late, _2851__split17 from ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL
  Round 1: 390.7 ps late, clkdelay_5367384 from BUFx10_ASAP7_75t_R to BUFx10_ASAP7_75t_L
  ...
  Round 2: 364.4 ps late, clkdelay_5367384 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
  Clock sinks after the swaps: 281.9 to 356.5 ps, 9 groups still late
  Worst setup 1.7 ps, worst hold 7.9 ps

The stage took 10 minutes with the final report and GDS. Only cells inside
the partition changed, so the top's layout stands. The top is now built on
the views of the partition after its timing ECO (``6_eco_final``), and its
threshold-voltage ECO, sign-off, own checks and hand-off read the views of
the final database (``build/ptc_top/host_final``). Those differ from the
layout's views only in the clock tree arcs of the partition's clock pin
(latest arrival 313.9 ps before, 279.1 ps after, at SS) and by 0.02 ps in
one setup arc of ``scan_en``. The views of the layout were written again
from ``6_eco_final`` and came out byte for byte as before.

Top setup swaps
---------------

The top's flow maps to LVT and RVT alone. The threshold-voltage ECO's setup
direction now takes a data cell on a path still owed at SS one flavour
faster each round, LVT to SLVT as well as RVT to LVT. Its stage loads SLVT
through its own flow call, and ``top_swap_apply.tcl`` reads the SLVT LEF when
a swap names an SLVT master. With the partition's sinks now within the skew
limit, the ECO's skew direction also works again. The probe of round 0 read
the skew at 78.9 ps at SS and 97.9 ps at FF, with 11 of the top's sinks
under the window at FF. Round 1 swapped 135 cells: 76 LVT to SLVT and 47 RVT
to LVT for setup, 11 LVT to RVT for hold, and one clock cell LVT to RVT for
skew::

  round 1: 135 cells swapped
    SS: skew over both levels 78.9 ps; ... hold under 3.0 ps: 0 (worst 7.45); setup under 10.0 ps: 0 (worst 1.66)
    FF: skew over both levels 94.3 ps; top sinks under 301.0 ps: 0, ... hold under 3.0 ps: 0 (worst 3.01)
    nothing more to change
  applied: the swaps of round 1, whose worst hold or setup slack was 1.66 ps

The goal of 10 ps of setup margin in the probe is not met, and 33 clock pins
stay over the probe's 72 ps slew guard at SS, as in run 43. The stage took
27 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ptc_host, run 44
     - ptc_top, run 45
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, open: IR
   * - Commit of the sign-off run
     - 0b694b4
     - 0b694b4
   * - Setup at SS
     - +1.7 ps
     - +14.6 ps (run 43: -12.0 ps)
   * - Hold at FF
     - +6.4 ps (run 42: +7.9 ps)
     - +3.0 ps
   * - Port registers from the mean clock arrival (limit 58.8 ps)
     - 47.1 ps at FF
     - 33.3 ps at SS
   * - Skew among the level's own registers
     - 65.5 ps (run 42: 98.6 ps)
     - 55.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 40.8 ps
     - 57.8 ps
   * - IR drop
     - VDD 0.72%, VSS 0.41% (limit 1%)
     - VDD 4.76%, VSS 3.34% (limit 2%), open under its ``tool:`` row
   * - Power
     - 39.5 mW
     - 182.7 mW, the four partitions included
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 (19 survives)

The top's worst setup path at SS now runs from ``u_ingress/s0_header[8]`` to
``u_ingress/s1_bound``; the three credit paths of run 43 have +30 ps and
more. A first start of the top's sign-off was stopped after its slack check
had failed on the pending row of the setup miss, which no longer failed,
and a second after the bench gained the test that catches mutant 20; the run
of record is the third, on the final bench. The partition's sign-off ran
twice, at the commit before the SLVT swaps and at 0b694b4, with the same
result; the second is the one in build/signoff. The lines are in
runs/excerpts/ptc_host_run44_signoff.txt and ptc_top_run45_signoff.txt.
The top's IR item, open under its ``tool:`` row, was tried again alone on
run 45 the day after (``signoff run --only ir`` with a folder of its own,
signoff 1.6d) and read the same figures, VSS 3.3409% and VDD 4.7569%
(runs/excerpts/ptc_top_run45_ir_retry.txt).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 44 and 45
     - Runs 42 and 43
   * - Flat setup at SS, inside the partitions, between levels, inside the top
     - +1.7, +386.2, +14.6 ps
     - +1.7, +386.1, -12.0 ps (fail)
   * - Flat hold at FF, the same classes
     - +4.0, +3.1, +3.0 ps
     - +4.0, +3.1, +3.0 ps
   * - Clock insertion, SS and FF
     - 591.8, 425.4 ps
     - 628.3 ps (fail), 439.0 ps
   * - Skew over both levels, SS and FF
     - 78.9, 94.3 ps
     - 112.5, 109.4 ps (fail)
   * - Partition clock pins, SS and FF
     - within 9.3, 10.2 ps
     - within 9.3, 10.2 ps
   * - Hold buffers, instance
     - 7.87% of cell area
     - 7.87%
   * - SLVT, instance
     - 10.47% of cells
     - 10.40%
   * - IR sum with sign-off's top figure, VDD and VSS
     - 5.48%, 3.75% (fail)
     - 5.47%, 3.73% (fail)
   * - IR sum with ``make top-ir-spread``
     - 1.69%, 1.61%
     - 1.69%, 1.59%
   * - Scan shift
     - 8 of 8 chains at each level
     - 8 of 8
   * - Four-state after reset
     - pass
     - pass
   * - Budget contexts
     - pass in all four sessions
     - pass

At FF the skew runs from ``u_ingress/bus_host[246]`` of the top to the
clock pin of a data SRAM of ``u_host2``, and at SS from a tag SRAM of
``u_host3`` to ``u_host2/slot5_header[76]``, which still gives the
insertion. ``make top-final-timing`` on run 45, which now runs with the
threshold-voltage ECO's flow (SLVT and the partition's final views), reads
setup +14.59 ps and hold +3.01 ps, as sign-off does. The excerpts are in
runs/excerpts/own_checks_run44_45.txt, and the same runs' whole clock
reports, budget contexts, scan chains and four-state lines in
clock_report_run44_45.txt, budget_contexts_run44_45.txt and
scan_four_state_run44_45.txt there, cut from the reports of the same own
checks. The top's timing ECO of run 43, which run 45 keeps, placed the
partition clock pins' delay buffer given in ptc_top_run43_eco_clock.txt.

Hand steps
----------

The new stages were added to a build folder whose earlier stages stand, so
three things were done by hand, each leaving a stage's inputs as they were:

- The partition's ECO now keeps its results as ``6_eco_final.*``. The ECO
  had run before that line was added, so the five files were copied from its
  ``6_final.*`` once, before the clock trim wrote ``6_final.*`` again.
- The top's timing ECO moved from ``mk/top.mk`` to ``mk/top_eco.mk``, and
  the top's final stage now names the partition's ``6_eco_final.gds`` in
  place of ``6_final.gds``. The keys of those two stages (``final.sha1``
  and ``eco.sha1``) were written again with the same contents under the new
  names, and their dates were set back, so that neither stage ran again.
- The top's timing ECO took the final stage's GDS as a prerequisite by date,
  which the threshold-voltage ECO rewrites; it is order-only now.

Not run or left alone
---------------------

- ``make signoff`` from an empty folder with these stages in it.
- The goal of 10 ps of setup margin in the threshold-voltage ECO's probe;
  sign-off reads more than the probe did.
- The top's mutant 19 survives. It was argued unreachable from the ports by
  hand, not proven (README, Known weaknesses).
- The Murphi models were not run again.
