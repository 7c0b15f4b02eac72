Release 1.0: both levels from a clean checkout (runs 40 and 41)
===============================================================

Runs 40 (``ptc_host``) and 41 (``ptc_top``) are the layouts of release 1.0.
``make signoff`` built them from a clean checkout of commit d149365 into an
empty build folder, on 12 threads, with ``SIGNOFF_RUN_NAME="runs 40 and 41"``.
No stage was built beforehand and no key was refreshed by hand. The release
commit differs from d149365 only in files that no build stage reads: the
records under runs/, the README, doc/, ``signoff/pending``, the excerpt
generator ``tools/excerpts.sh``, and ``make top-final-timing``
(``mk/final_timing.mk``, ``flow/scripts/top_final_timing.tcl``).

What the chain did
------------------

We started the chain with ``SIGNOFF_RECORD="--record --release"``, to have
the release bars in the same run. The command refuses that pair ("SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own"), so both sign-off steps of the chain stopped at once, and the
own checks and the hand-off after them failed for want of their inputs. Every
build stage had passed by then. The sign-off runs and the steps after them
were then run by hand in the same checkout, with the commands of
``tools/signoff_all.sh`` and ``--record`` alone: the partition's sign-off
(``-j 3``) beside the top's build, the top's sign-off (``-j 12``), the own
checks, ``make top-ir-spread``, ``make scan-sim``, ``make four-state``,
``make handoff-pins`` and ``make handoff``, then ``make budget-contexts`` and
``make top-final-timing``. Last came ``signoff run --release`` at both
levels, each with its own ``--out``, beside the own checks.

A first attempt at the top's sign-off started before the partition's run had
been put in ``build/signoff/ptc_host``. It counted each partition at 0 mW
("the power of fakeram_256x64, ptc_host, fakeram7_256x34 is only what Liberty
and power.macro_mw state") and read IR drop VDD 0.96% as a pass. It was
stopped, and the run of record was made with the partition's run in place
("each ptc_host counts with" its own run's power, 39.78 mW).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Partition, sources to the ECO's final stage (``make host-eco``)
     - 67 min (synthesis 1, floorplan 1, placement 6, clock tree 10, global
       route 8, detailed route 22, ECO 16, final 3)
     - final netlist and routed database bit for bit those of run 39 (sha1
       of ``6_final.v`` and ``5_route.odb``); 39 hold buffers, 43 cells
       new or resized, routed on the first try; final setup +7.77 ps, hold
       +8.12 ps (``6_host_timing.rpt``)
   * - Views and top floorplan
     - 3 min
     - power sources of both configurations checked
   * - Top, placement to the threshold-voltage ECO (``make top-swap``)
     - 1 h 48 min (placement 5, clock tree 3, global route 9, detailed route
       23, final 8, timing ECO 43, threshold-voltage ECO 17)
     - see below
   * - Partition sign-off, ``-j 3 --record``
     - 25 min
     - SIGNOFF PASS, 28 passed
   * - Top sign-off, ``-j 12 --record``
     - 27 min
     - SIGNOFF OPEN, 28 passed, open: ir
   * - Own checks
     - 14 min
     - all pass but ir-sum
   * - ``make top-ir-spread``, ``scan-sim``, ``four-state``, hand-off
     - 10 min
     - pass
   * - Release bars, ``-j 3`` and ``-j 8`` beside the own checks
     - 25 and 32 min
     - ptc_host SIGNOFF PASS (29 passed); ptc_top SIGNOFF FAIL, 29 passed, failed: ir

The top's ECOs
--------------

The timing ECO read the partition pins at 215.7, 218.8, 229.5 and 229.8 ps at
SS and put one ``BUFx4f`` ahead of ``clk_run_u_host0`` and one ``BUFx6f``
ahead of ``clk_run_u_host1``, which brought them to 230.4 and 230.3 ps. The
window for the top's registers was 413.5 to 493.5 ps at SS and 271.5 to
349.9 ps at FF; three delay buffers came out of late branches and 33 went in
front of clock gates, taps and SRAMs. Hold repair added 1,843 buffers (5.0 ps
at the end of the session). The ECO's router stopped once on a pin without
access point::

  [ERROR DRT-1231] Pin u_egress/queue\[14\]\[84\]$_DFFE_PP_/SE does not have access point

and routed with no violation on its second try, 26 minutes, with that cell's
nets routed again as well. ``ECO_ROUTE_INSTS`` does not name the cell yet;
naming it changes the ECO's inputs, so it was left for after the release.

The threshold-voltage ECO's probe read, before any swap, skew over both
levels of 98.2 ps at SS and 100.9 ps at FF, with 112 hold paths under 3 ps at
FF (worst -5.34 ps). It applied its first round, 87 cells made RVT, which
read 95.8 and 98.3 ps of skew and hold 3.11 ps at worst. Its own guards still
listed 23 of the top's sinks outside the skew window at FF and four clock
pins over its 72 ps slew guard at SS. Sign-off's clock checks pass on the
result (slew 52.6 ps at TT against 60).

The top's hold margin is set by these two steps. The timing ECO repairs hold
to 5 ps in its own session (``ECO_HOLD_MARGIN``), and the threshold-voltage
ECO takes a round of swaps only while its flat probe keeps every hold path
at 3 ps or more (``--hold-margin`` of ``flow/scripts/top_swap.py``). Sign-off
reads +3.1 ps at FF.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ptc_host, run 40
     - ptc_top, run 41
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, open: ir
   * - Setup
     - +7.8 ps
     - +39.7 ps
   * - Hold at FF
     - +8.1 ps (``u_remap/result_header[100]`` to its output)
     - +3.1 ps (``u_dir_cache/read_addr[1][23]`` to ``read_addr[14][23]``)
   * - Port registers from the mean clock arrival (limit 58.8 ps)
     - 48.6 ps at FF
     - 34.1 ps at SS
   * - Clock slew at TT (limit 60 ps)
     - 51.8 ps
     - 52.6 ps
   * - IR drop
     - VDD 0.72%, VSS 0.57% (limit 1%)
     - VDD 4.79%, VSS 3.37% (limit 2%), open under its ``tool:`` row
   * - Power
     - 39.78 mW
     - 180.51 mW, the four partitions included
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The lines are in runs/excerpts/ptc_host_run40_signoff.txt and
ptc_top_run41_signoff.txt, the release bars in release_bars_run40_41.txt.
The IR item reads as it has since run 33; the top's drop run still draws
each partition's current at one node, and ``make top-ir-spread`` reads VDD
0.97% and VSS 1.22% with it spread along the straps.

The flow's final report and sign-off
------------------------------------

The stock final report reads the extracted SPEF once, with no corner, so its
fast corner is timed on other wire delays than sign-off's.
``make top-final-timing`` reads it for each corner. On run 38's database it
read hold +3.04 ps at FF on ``u_dir_cache/read_addr[9][12]`` (SI), sign-off's
worst path (+3.0 ps), where the stock report read -0.20 ps on
``u_egress/queue[8][83]`` (sign-off +3.2 ps, per-corner session +3.16 ps).
On run 41:

.. list-table::
   :header-rows: 1

   * - Report
     - Setup (ps)
     - Hold at FF (ps)
   * - Stock final report, ``6_finish.rpt``
     - +38.86
     - +0.25 (``u_egress/queue[8][87]`` to ``host_req_valid``)
   * - ``make top-final-timing``
     - +38.86 (``u_ingress/park_count[19]``)
     - +3.11 (``u_dir_cache/read_addr[14][23]``, SI)
   * - Sign-off
     - +39.7
     - +3.1 (``u_dir_cache/read_addr[1][23]`` to ``read_addr[14][23]``)

Own checks
----------

Every own check passes on these databases except the IR sum, which follows
from the open IR item (runs/excerpts/own_checks_run40_41.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 40 and 41
     - Runs 35 and 38
   * - Flat hold at FF, inside the partitions, between levels, inside the top
     - +4.5, +3.1, +3.1 ps
     - +4.5, +3.2, +3.0 ps
   * - Flat setup at SS, the same classes
     - +7.1, +326.2, +19.4 ps
     - +6.8, +329.2, +25.0 ps
   * - Clock insertion at SS
     - 559.7 ps
     - 592.6 ps
   * - Skew over both levels, SS and FF
     - 95.8, 98.3 ps
     - 97.4, 96.7 ps
   * - Partition clock pins, SS and FF
     - within 4.1, 5.2 ps
     - within 8.2, 11.8 ps
   * - Hold buffers, instance
     - 7.79% of cell area
     - 7.90%
   * - SLVT, instance
     - 10.96% of cells
     - 10.93%
   * - IR sum with sign-off's top figure, VDD and VSS
     - 5.52%, 3.94% (fail)
     - 5.52%, 3.94% (fail)
   * - IR sum with ``make top-ir-spread``
     - 1.69%, 1.79%
     - 1.69%, 1.79%
   * - Scan shift
     - 8 of 8 chains at each level
     - 8 of 8

The partition clock pins see the clock at 247.4 to 251.7 ps at SS and 173.7
to 179.1 ps at FF, against the 200 ps that the partition is built for, and
its latest register lies up to 311.8 ps after its pin at SS against the
plan's 300. The clock report prints both against the plan's budgets and
judges neither. The limits that it judges, insertion and skew over both
levels, are met.

Not run or left alone
---------------------

- The whole chain as one uninterrupted ``make signoff``: its sign-off steps
  were run by hand, as above.
- ``make signoff`` on the release commit itself; its build inputs are those
  of d149365.
- ``ECO_ROUTE_INSTS`` was not extended with run 41's stuck cell.
