Top timing ECO (runs 27 and 28)
===============================

Run 24's sign-off left three timing items at the top: hold -46.1 ps at SS
into the west port's first stage, 29 register clock pins over the clock
slew limit at TT, and, in the project's own flat timing, hold misses across
the partitions' edges (-19.2 ps at FF from the top into the partitions) and
a clock skew over both levels of 131.1 ps against 100. Run 27 is run 24's
routed database through the ECO stage (``make top-eco``), with three
additions for the top in ``flow/scripts/top_eco_clock.tcl``, sourced ahead
of repair (``ECO_PRE_REPAIR_TCL``).

Clock slew
----------

Sign-off judges the clock slew at the typical corner, which the ECO session
does not load. On run 24 the worst pin read 66.9 ps at TT and 89.0 ps at SS,
so the script sizes up each clock gate whose register clock pins rise slower
than 72 ps at SS (``ECO_CLOCK_SLEW_SLOW``), one size a round, until none does:
22 gates, from ``ICGx4`` to ``ICGx5`` and four of them on to ``ICGx6p67DC``.
The slowest pin then read 71.6 ps at SS in the session. The gates' nets keep
their extracted wires, since only the driver changed.

Hold across the partitions' edges
---------------------------------

On the same path, flat timing and the top's own timing on the partition's
views disagree at FF: from ``u_walk_arbiter/part_rsp_valid[2]`` into
``u_host2/rsp_valid`` flat timing reads -19.2 ps and the top's sign-off
-1.9 ps; from ``u_host0/result_header[8]`` into
``u_egress/station_header[8]`` flat timing reads 29.1 ps and the views
44.6 ps. Both directions are optimistic in the views by 15 to 17 ps. The
constraints derate every cell and net by 5% early and late; flat timing
applies that to the partition's own clock tree (about 200 ps at FF from its
pin to its registers), which a Liberty view's check and delay tables do not
carry. The ECO therefore times the paths across the partitions' edges with
16 ps more hold uncertainty (``ECO_EDGE_HOLD_MARGIN``): on the four
partition clock pins, for paths into the partitions, and on the clock pins
of the 840 top registers that the partitions' outputs reach through the
top's logic, for paths out of them. ``flow/scripts/top_eco_post.tcl`` takes
the margin off again after repair and stops the stage if the written SDC
still holds a pin uncertainty. In the session the margin raised the hold
misses from 149 to 406 endpoints.

Hold repair
-----------

The repair margin is 3 ps over both modes (``ECO_HOLD_MARGIN``). The stopped
ECO of run 24 used 8 ps and buffered 901 endpoints, mostly SI pins of shift
paths that sign-off passes; a first try today, with 8 ps in mode func after a
pass at 0 ps with scan_en free (and after the branch balancing below),
still found 1,543 endpoints in mode func, since a scan flop's SI hold check
stays timed with scan_en held at 0.
Run 27's repair found 738 endpoints and added 912 hold buffers; with the
26 clock gate sizes and 4 slew buffers, 938 cells were new or resized and
1,885 nets were routed again.

Clock branches, measured and not balanced
-----------------------------------------

The clock tree step balanced the top's branches to the partitions'
registers on placement estimates. Routed and extracted, the top's registers
arrive at 420.7 ps on average at SS (385.7 to 482.1 ps) and at 275.2 ps at FF
(254.8 to 289.0), while the partitions' registers average about 460 ps and
303 ps: the estimates put the top's clock some 40 ps too late. The script
measures each branch on the routed wires against a window at each corner:
every top sink within 90 ps (``ECO_CLOCK_SKEW``) of the partitions' earliest
and latest sinks, which the clock report of runs 24 and 25 gives against the
partitions' mean (``ECO_HOST_SINKS_SLOW`` and ``_FAST``). The windows are
426.8 to 524.1 ps at SS and 266.2 to 372.4 ps at FF.

With ``ECO_CLOCK_BALANCE = 1`` the script puts delay buffers in front of the
taps and then of the branches that start before their window, and takes
earlier rounds' buffers out of branches that end after it. In a try with
88 RVT buffers, and again with 232 LVT buffers (``ECO_CLOCK_DELAY_CELL``),
the session read the west strip's clock gate branches some 60 ps later at SS
and only 22 to 26 ps later at FF, past the window at SS; with the LVT
buffers the top's registers read 426.4 to 532.8 ps at SS and 269.4 to
319.8 ps at FF. Those figures rest
on wire-load estimates of the split clock nets (EST-0027), so the balancing
needs a round of its own (no repair), a routing and an extraction before the
hold repair reads the moved tree. That round's routing took 8 minutes of pin
access, 37 minutes for its first pass (714 violations) and more than 25 for
its second, and was stopped: two routings of the top would not have left
time for the sign-off. Run 27 keeps ``ECO_CLOCK_BALANCE = 0``, and the skew
over both levels stays an open item.

Run 27
------

One ECO round on run 24 (flow of commit 3cc1203, 8 threads). The routing
session took 8 minutes of pin access and 1 h 10 min in all: 1,393
violations after the first pass, then 175, 152, 4 and 0. The final stage
read +41.9 ps of setup.

Its whole sign-off run (``signoff run signoff/ptc_top.toml -j 14 --record``,
49 minutes, excerpt runs/excerpts/ptc_top_run27_signoff.txt) passed 27
checks, drc among them (the deck ran on 236 of the die's 1,176 windows, in
2,962 s), and clocks, so every top register clock pin is within 60 ps at TT
now. It failed on hold alone: -7.6 ps at FF on 4 of 17,183 endpoints. One is a
data pin of the directory cache's SRAM ``g_way[1]``, from
``u_dir_cache/write_tag[9]`` into ``wd_in[9]`` (-7.6 ps; the SRAM's Liberty
asks 50 ps of hold); the other three are scan-in pins in ``u_egress``, from
``queue[7][103]``, ``queue[3][92]`` and ``queue[7][105]`` (-1.9, -1.7 and
-0.9 ps; TNS -12.1 ps in all). An earlier version of this record named all
four as SRAM data pins; the report's endpoint list shows one. The ECO session
had read every endpoint at +3.0 ps or better; it timed the new hold buffers'
nets on wire-load estimates, the likely cause, which was not traced further.
IR stays open under its ``tool:`` row.

Run 24's own layout had had a drc run of its own too (``--only drc``, 72
minutes on 6 threads): it passed as well.

Run 28
------

``make top-eco`` now runs a second round on the first round's final stage
(copied over ``5_route.*``). On run 27's extracted wires the session read
the same four endpoints under 0 (worst -7.6 ps), as sign-off did, and no further
endpoint under the edge margin; its repair added 18 hold buffers, and 36 nets were routed
again. The routing session took 8 minutes of pin access and 35 minutes for
its first pass (62 violations); its second pass still held 57 at 80% after
32 minutes, and the run was stopped, since another pass and a whole sign-off
would not have finished within the session. Run 27 stays the top of record,
and the second round of ``make top-eco`` has not yet routed to the end.
