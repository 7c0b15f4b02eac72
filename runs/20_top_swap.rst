Top threshold-voltage ECO (run 29)
==================================

Run 27 (runs/19_top_eco.rst) left two timing items at the top. Its sign-off
run failed hold at FF by -7.6 ps on 4 of 17,183 endpoints: one SRAM data pin,
``u_dir_cache/write_tag[9]`` into ``wd_in[9]`` of ``g_way[1]`` (-7.6 ps),
and three scan-in pins in ``u_egress``, from ``queue[7][103]``,
``queue[3][92]`` and ``queue[7][105]`` (-1.9, -1.7 and -0.9 ps). The records
of run 27 had named all four as SRAM data pins; the report's list of
endpoints (``timing/func/FF/sta.tsv``) shows one SRAM pin and three scan
paths. And the project's clock report measured 130.8 ps of skew over both
levels at SS (101.7 ps at FF) against 100: the top's earliest registers,
on the east taps, arrived at 386 ps on average of their early and late
arrival, and the latest partition sink, a tag SRAM of ``u_host0``, at
516.9 ps. A second round of the routed timing ECO (run 28) had still 57
router violations after two passes of half an hour each.

Run 29 is run 27 with 155 of the top's cells swapped in place, and no new
routing: all 155 from LVT to RVT (82 clock buffers, 72 scan flops and one AO22)
and none of the other kind the stage allows (below). In the kit, a cell's
LVT and RVT masters have the same outline and the same pins, so the routed
wires stand; ``flow/scripts/top_swap_apply.tcl`` checks each swap against
the routed vias before it makes it (``top_swap_fit.tcl``), and the final
stage and the GDS are made again (``make top-swap``).

How the swaps are chosen
------------------------

``flow/scripts/top_swap.py`` works in rounds. Each round runs
``top_swap_probe.tcl`` in four OpenSTA sessions side by side, mode func,
with the swaps so far: both levels flat at SS and at FF (the final netlists
and the flow's extracted parasitics of both levels, as the own checks read
them), and the top alone on the partition's Liberty views at SS and FF, as
sign-off times it. The second pair matters for the ports: their budgets
follow the mean clock arrival, which sign-off takes over the top's own
registers and a flat session over both levels' registers. The probe writes
every clock sink's arrival, the clock cells ahead of it, and every path
under 10 ps of hold or 25 ps of setup with the top's cells on it.

Then, in that order:

- a swapped cell on a path under 10 ps of setup that no earlier round
  had, ahead of a register clock pin over 72 ps of slew at SS (the
  bound that the timing ECO used for sign-off's 60 ps at TT), on a pin over
  its slew or capacitance limit, or ahead of a top register more than 55 ps
  from the top's mean arrival (sign-off's port-register bound is 58.8 ps),
  goes back to LVT for good;
- each top sink earlier than the partitions' latest mean arrival less 96 ps
  (100 ps less 4 ps of margin), at either corner, gets one more RVT clock
  buffer on its chain, two if it is owed 12 ps or more: the one nearest the
  port behind which 90% of the top's sinks are owed too, else the one nearest
  the sink. Clock gates stay LVT, since their sizes were chosen for the
  registers' clock slew, and the cells ahead of the partition clock pins are
  left alone;
- each path under 3 ps of hold at either corner, in either view, gets its
  launch register made RVT, or else the data cell nearest its end.

Where a sink owed 15 ps or more has no LVT clock buffer left on its chain,
the stage may turn a clock delay cell (BUFx2, RVT) into the hold buffer
HB2xp67 of the same outline, whose pins differ: ``top_swap_fit.tcl`` passes
such a swap only where each routed via on the cell still overlaps the new
pin at least as much as the old and no Metal1 shape that only the new master
has comes within 18 nm of it. Of the 626 clock delay cells of run 27, 171
passed that check on all candidates tried (455 failed it, their output via
sitting on a part of the BUFx2 pin that HB2xp67 lacks); on the chains of
run 29's sinks 203 could, and none was needed.

Rounds (runs/excerpts/ptc_top_run29_swap.txt)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Swaps
     - Skew SS (ps)
     - Skew FF (ps)
     - Hold FF (ps)
     - Setup SS (ps)
   * - 0 (run 27)
     - 0
     - 130.8
     - 101.7
     - -7.56
     - +9.33 (inside the partitions)
   * - 1
     - 85
     - 121.2
     - 99.2
     - -1.68
     - +9.33
   * - 2
     - 146
     - 104.8
     - 96.7
     - +1.36
     - +9.33
   * - 3
     - 154
     - 84.3
     - 91.2
     - +2.64
     - +9.33
   * - 4
     - 155
     - 84.3
     - 91.2
     - +2.75
     - +9.33

The driver ends on round 4 with its own verdict NOT MET, for one path at
+2.75 ps of hold at FF, under its 3 ps margin: from
``u_host0/u_remap/result_header[127]`` into ``u_egress/station_header[127]``,
with no top cell on it to swap. It is met, at 0 or better. The top's
registers moved from 420.8 to 470.4 ps of mean arrival at SS, and every top
sink now lies between 420.6 and 529.9 ps there.

Its inputs are the flow's parasitics, one extraction for both corners;
sign-off extracts its own for each corner, and the typical corner, which
sign-off judges too, is not probed. The figures that count are sign-off's
and the own checks' on sign-off's parasitics, below.

Apply, final stage and sign-off
-------------------------------

``top_swap_apply.tcl`` made all 155 swaps on run 27's routed database
(FLW-0980), every one passing the fit check. A first apply, of round 3's 154
swaps, had been taken through the final stage: the flow's own report, timing
all corners in one session, read -4.5 ps of hold at FF from the port
``ahb_hwdata[0]`` into ``counter[4][0]`` of the AHB-Lite block, where the
driver's top-alone session read +2.6 ps. Round 4's one more swap (the AO22
on that path) was the driver's answer to it; the 7 ps between the two
sessions on one path was not traced.

The final stage of the 155-swap database and its whole sign-off run were
still running when the machine that held the build folder was shut down;
both results were lost with it, and nothing of run 29 after the driver's
rounds and the apply was read there. The driver's summary and its list of
swaps had been kept (``runs/excerpts/ptc_top_run29_swap.txt`` and
``runs/excerpts/ptc_top_run29_swaps.txt``).

Run 31 rebuilt run 29 from committed files on a new machine, and the
driver made the same five rounds and the same 155 swaps, line for line
(runs/21_rebuild.rst). Its sign-off answers what run 29 left open: hold
+3.1 ps at FF and setup +30.3 ps, every port register within 27.7 ps of
the mean, register clock slew at most 51.6 ps at TT, drc and lvs clean,
SIGNOFF OPEN with IR alone open; and the project's clock report on
sign-off's parasitics reads the skew over both levels as the driver did,
84.3 ps at SS and 91.2 ps at FF. The flow's own final report read -2.7 ps of
hold at FF from ``ahb_hwdata[0]`` into ``counter[2][0]``; runs/21_rebuild.rst
gives the likely cause.

What was not probed
-------------------

The driver times the flow's parasitics, one extraction for both corners,
and does not probe the typical corner; sign-off timed all three corners on
its own extraction of run 31 and passed. The HB2xp67 option was not needed and is untested beyond its fit
check.
