Both levels rebuilt on a new machine (runs 30 and 31)
=====================================================

The machine that held the build folder of runs 26, 27 and 29 was shut down
before run 29's final stage and sign-off ended (runs/20_top_swap.rst), and
the folder was lost with it. Runs 30 and 31 rebuilt both levels from the
committed files of commit 092423b on a new machine of the same kind, with
the same thread counts (6 for the partition's flow, 8 for the top's).

How they were run
-----------------

The partition ran through ``make host-final`` and ``make host-eco``, and
``signoff run signoff/ptc_host.toml -j 6 --record``. The top was built as
run 24 was: ``make top-route`` started as soon as the partition's final stage
had ended, so that its views were written from the partition before its
ECO, while ``make host-eco`` ran beside it. The views were then written
again from the partition after its ECO (``make top-abstract``), and the
keys of the top's floorplan and clock tree stages were refreshed by hand so
that make did not build the top again from its floorplan; the LEF was the
same and the insertion 0.1 ps later at each corner (240.6 ps at SS). Then
``make top-final``, ``make top-eco`` and ``make top-swap`` ran in turn, and
``signoff run signoff/ptc_top.toml -j 14 --record``.

``make signoff`` runs the same stages one after another, with the top built
on the views of the partition after its ECO; that order was not run here.

Stage times on this machine
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - ptc_host
     - synthesis to the final stage (global placement 2, clock tree 8,
       global route 11, detailed route 41, final report 4)
     - 70
   * - ptc_host
     - timing ECO, one routing session
     - 27
   * - ptc_host
     - whole sign-off, 6 threads
     - 14
   * - ptc_top
     - synthesis to detailed route (detailed route 38)
     - 63
   * - ptc_top
     - final stage with the partition's GDS
     - 5
   * - ptc_top
     - timing ECO, one round
     - 34
   * - ptc_top
     - threshold-voltage ECO, final stage and GDS
     - 15
   * - ptc_top
     - whole sign-off, 14 threads
     - 19

From the start of the partition's synthesis to the end of the top's
sign-off took 3 h 32 min; in a row, as ``make signoff`` runs them, the
stages add up to about 4 h 10 min. The records of runs 21 to 27 give two to
three times these figures for the same stages on the earlier machine.

Same results
------------

Every figure that was compared came out as in the earlier runs:

- partition: the detailed router's violations after each pass (15,288,
  2,529, 1,836, 111, 15, 11, 11, 0, as run 21), the ECO's routing session
  (402, 53, 37, 7, 2, 2, 0, as run 26), and sign-off: SIGNOFF PASS with 27
  checks passed, setup +7.673 ps and hold +5.949 ps, and every figure that
  ``--record`` writes equal to run 26's (``runs/signoff.csv`` unchanged in
  its partition rows);
- top: the detailed router's violations after each pass (9,688 after the
  first and 0 after the eighth, as run 24), the ECO's repair (912 hold
  buffers, 938 cells new or resized, 1,885 nets routed again) and its
  routing (1,393, 175, 152, 4, 0, as run 27);
- the threshold-voltage ECO: the same five rounds and the same 155 swaps,
  line for line, as run 29 (``runs/excerpts/ptc_top_run29_swap.txt`` and
  ``ptc_top_run29_swaps.txt``).

Run 30 is therefore run 26 again and run 31 is run 29 again, taken this time
through its final stage and sign-off.

Sign-off of run 31
------------------

The whole run (``runs/excerpts/ptc_top_run31_signoff.txt``) passed 27
checks, drc, lvs, routing, electrical and clocks among them, and failed only
on slack, where every timing item passed and the one failure was the
pending row for run 27's hold misses, under which nothing failed any more.
With that row removed, ``--only slack`` passes. Hold is +3.1 ps at FF
(``u_egress/queue[10][141]`` into ``queue[9][141]``'s scan-in pin) and
+13.7 ps at SS, setup +30.3 ps at SS (was +41.9 ps on run 27: the RVT cells
are slower), and output hold +56.1 ps at FF. Port registers lie within
25.1 ps of their mean at SS and 27.7 ps at FF (limit 58.8 ps), the top's
mean arrival 470.4 ps at SS, and the register clock slew at TT is at most
51.6 ps (limit 60). The IR drop stays open under its ``tool:`` row with the
same figures as runs 24 and 27 (VSS 6.2713%, VDD 5.4976%). A second whole
run with the row removed gives the verdict recorded below.

The flow's own final report on the swapped database still read -2.7 ps of
hold at FF from ``ahb_hwdata[0]`` into ``u_ahb_regs/counter[2][0]`` and
-2.1 ps on the SRAM path of run 27. It times the ports against the SDC as
the flow wrote it, which keeps run 24's port reference register
(``u_walk_arbiter/part_credit[2]``); the constraints choose that register
when they are read, and sign-off, reading them afresh on the swapped
netlist, chooses another. That difference was read from the two SDC files
and is the likely cause; it was not traced path by path.

Own checks on runs 30 and 31
----------------------------

``make own-checks CHECKS_OUT=build/checks31``, ``make top-ir-spread`` and
``make scan-sim`` (``runs/excerpts/own_checks_run31.txt``):

- flat timing across both levels passes in both modes at SS and FF: setup
  +9.3 ps at SS (inside the partitions), +30.3 ps inside the top, +336.6 ps
  between the levels; hold +2.8 ps at FF between the levels, +3.1 ps inside
  the top and +5.2 ps inside the partitions, +13.7 ps at SS;
- the clock report passes at both corners: insertion at most 554.5 ps at SS
  (limit 600), skew over both levels 84.3 ps at SS and 91.2 ps at FF (limit
  100; run 27: 130.8 and 101.7 ps), the partition clock pins within 9.5 ps
  at SS and 9.7 ps at FF; the top's registers arrive at 470.4 ps on average
  at SS and the partitions' at 459.9 ps;
- hold buffers 8.42% of cell area over the instance, SLVT 10.77% of cells,
  channels 10.74 to 10.93 um: as run 27;
- the IR sum from the two sign-off reports fails as before (VDD 6.11%, VSS
  6.88% against 3%); with the top's drop from ``make top-ir-spread`` (VDD
  0.96%, VSS 1.30%) it is VDD 1.57% and VSS 1.91%;
- the scan shift passes through all eight chains of each level's final
  netlist.
