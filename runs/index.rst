Runs
====

One row per run that reached a stage worth recording. Slack is the worst over
the slow (setup) and fast (hold) corners as the flow reports it at the stage
reached, with 5% derates, 35 ps setup and 8 ps hold uncertainty: ideal clocks
up to placement, the built tree and estimated parasitics after it, extracted
parasitics at the final stage. Every figure is an estimate, since the SRAMs
have a typical view only. DRC is the router's own count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01
     - ptc_host
     - ``MISS_ENTRIES`` 16
     - synthesis
     -
     -
     -
     -
     -
     - 51,469
     - 7,000 of cells
   * - 02
     - ptc_host
     - ``MISS_ENTRIES`` 16
     - detailed placement
     - -50.9
     - -753
     -
     -
     -
     - 50,111 and 2,722 taps
     - 7,264 of cells (67.9%)
   * - 03
     - ptc_host
     - ``MISS_ENTRIES`` 8, commit 0b95f94
     - detailed placement
     - +12.5
     - 0
     -
     -
     -
     - 32,253 and 2,722 taps
     - 4,786 of cells (53.4%), SLVT 16.2%
   * - 04
     - ptc_top
     - before commit 0b95f94
     - detailed placement
     - -97.2
     - -248
     - -15.7
     -
     -
     - 26,588
     - 5,660 of cells (72.7% with partitions)

   * - 05
     - ptc_top
     - commit 0b95f94, partition of run 03
     - detailed placement
     - +3.4
     - 0
     - -9.7
     -
     -
     - 26,654 and 5,662 taps
     - 4,179 with taps (72.8% with partitions)
   * - 07
     - ptc_host
     - commit 7d7edde
     - global route, stopped
     - +6.2
     - 0
     - +7.3
     - not cleared
     -
     - 6,753 hold buffers
     -
   * - 08
     - ptc_host
     - commit 7d7edde
     - detailed route, failed
     - +0.2
     - 0
     - +9.4
     - 0
     - DRT-0255
     - 5,504 hold buffers
     -
   * - 09
     - ptc_host
     - commit 7d7edde
     - detailed route, failed
     - +0.3
     - 0
     -
     - 0
     - DRT-0255
     - 5,397 hold buffers
     - 9,748 (57% with SRAMs)
   * - 10
     - ptc_host
     - commit 7d7edde
     - final, GDS
     - -56.8
     - -8,661
     - -4.1
     - 0
     - 0
     - 38,199 with 4,874 hold buffers (6.5% of cell area)
     - 5,449 of cells, 9,705 with SRAMs (57%), SLVT 14.0%
   * - 11
     - ptc_top
     - commit 7d7edde, placed partition's views
     - global route, failed
     - +14.2
     - 0
     - -4.3
     - 673
     -
     - 9,137 hold buffers
     -
   * - 12
     - ptc_top
     - commit 7d7edde, placed partition's views
     - global route, failed
     - -9.1
     - -14.6
     - -35.8
     - 572
     -
     - 9,470 hold buffers
     -
   * - 13
     - ptc_top
     - commit 7d7edde, placed partition's views
     - global route, failed
     - -2.1
     - -2.4
     - +3.8
     - 24
     -
     - 16,907 hold buffers
     -
   * - 14
     - ptc_top
     - commit 7d7edde, placed partition's views
     - global route
     - +4.7
     - 0
     - +5.0
     - 0
     -
     - 14,886 hold buffers
     -
   * - 15
     - ptc_top
     - commit 7d7edde, routed partition's views (run 10)
     - detailed route, stopped
     - -31.4
     - -251.6
     - +0.9
     - 0
     - 32,533 after the first pass
     - 4,948 hold buffers (5.3% of top cell area)
     -
   * - 16
     - ptc_top
     - commit 264f9f8, routed partition's views (run 10)
     - detailed route, stopped
     - -4.3
     - -4.3
     - +5.0
     - 0
     - 29,567 after the first pass, 23,065 halfway through the second
     - 5,646 hold buffers
     -
   * - 17
     - ptc_host
     - commit 7d7edde, branch ``host-closure``
     - final, GDS (second attempt, routed on 6 threads); ECO stopped
     - -27.7
     - -1,330
     - -6.6
     - 0
     - 0
     - 41,497
     - 58.1% with SRAMs
   * - 18
     - ptc_top
     - commit 3832eef, routed partition's views (run 10)
     - final, GDS, detailed routing cut after two passes
     - -66.8
     - -281.8
     - -37.5 (sign-off, SS)
     - 0
     - 9,093
     - 33,933 with 5,574 hold buffers (7.7% of cell area)
     - 5,243 of cells, SLVT 0%
   * - 19
     - ptc_top
     - commit 57a5d28 (branch ``top-trial``), routed partition's views (run 10)
     - detailed route, stopped in the second pass
     - -7.7 (global route)
     -
     -
     - 0
     - 16,777 after the first pass
     -
     -
   * - 20
     - ptc_top
     - commit 37abc3f, views of run 17 before its ECO
     - global route, stopped (machine replaced)
     - -12.5 (tree)
     -
     - -4.8 (tree)
     -
     -
     - 309 clock-gate copies, 895 clock delay buffers
     -
   * - 21
     - ptc_host
     - commit e58fd48, rebuilt from synthesis
     - final, GDS; ECO stopped
     - -21.5 (``scan_en`` into a clock gate, constant at sign-off)
     - -208
     - -3.3 (one endpoint, into an SRAM at FF)
     - 0
     - 0
     - 41,041 with 6,517 hold buffers
     - 9,972 with SRAMs (59%)
   * - 22
     - ptc_top
     - commit e335408, views of run 21's clock-tree stage (trial)
     - detailed route, 0 violations
     - +0.7 (global route)
     - 0
     - 0 violations (global route)
     - 0
     - 0 after 5 passes
     - 5,418 hold buffers at the tree
     -
   * - 23
     - ptc_host
     - commit a6063fa, ECO on run 21 (gate cloning, 1 um halo)
     - final after ECO, rejected
     - -107.3 (a cloned buffer's routed net)
     - -71,694
     - no violation
     -
     - 0 after 8 passes, 3 routing sessions
     - 91 hold buffers, 2 clones
     -
   * - 24
     - ptc_top
     - commit c12fbed, views of run 21's final stage
     - final; ECO stopped in its third routing pass
     - +42.4
     - 0
     - -55.0 (SS, 138 endpoints)
     - 0
     - 0 after 8 passes
     - 3,832 + 1,660 hold buffers
     - 76,253 with partitions (68%)
   * - 25
     - ptc_host
     - commit a6063fa, ECO on run 21 (sizing only)
     - final after ECO, signed off but one DRC marker
     - +7.7 (sign-off); -21.4 in the flow from ``scan_en``
     - -141 (``scan_en`` paths)
     - +5.9 (sign-off)
     -
     - 0 after 7 passes, one routing session
     - 41,133 (91 hold buffers and a port buffer added)
     - 9,979 with SRAMs (59%)
   * - 26
     - ptc_host
     - commit 07bd784, ECO on run 21 (sizing only, V1 keep-out)
     - final after ECO, SIGNOFF PASS
     - +7.7 (sign-off); -21.4 in the flow from ``scan_en``
     - -141 (``scan_en`` paths)
     - +5.9 (sign-off)
     -
     - 0 after 7 passes, one routing session
     - 41,133
     - 9,979 with SRAMs (59%)
   * - 27
     - ptc_top
     - commit 3cc1203, run 24 through one ECO round
     - final after ECO, signed off but hold at FF
     - +41.9
     - 0
     - -7.6 (sign-off, FF, 4 endpoints: one SRAM data pin, three scan-in pins)
     -
     - 0 after 5 passes, one routing session
     - 35,933 (912 hold buffers, 22 clock gates sized up)
     - 5,525 of the top's own cells
   * - 28
     - ptc_top
     - commit 64aeff4, run 27 through the ECO's second round
     - detailed route, stopped in its second pass
     - +41.9 (ECO session)
     - 0
     - +3.0 (ECO session)
     -
     - 62 after the first pass, 57 at 80% of the second
     - 18 hold buffers added
     -
   * - 29
     - ptc_top
     - run 27 through the threshold-voltage ECO (make top-swap)
     - 155 cells swapped in the routed database; final stage and sign-off lost with the machine (run 31 is its rebuild)
     - +9.3 (driver, flat, SS, inside the partitions)
     - 0
     - +2.75 (driver, flat and top alone, FF)
     -
     - no routing
     - 155 cells from LVT to RVT
     -
   * - 30
     - ptc_host
     - commit 092423b, run 26 rebuilt on a new machine
     - final after ECO, signed off (SIGNOFF PASS)
     - +7.7 (sign-off)
     - 0
     - +5.9 (sign-off)
     -
     - 0 after 7 passes, as run 26
     - 41,133
     - 9,979 with SRAMs (59%)
   * - 31
     - ptc_top
     - commit 092423b, runs 24, 27 and 29 rebuilt
     - final after the threshold-voltage ECO; sign-off OPEN (IR, a fault of the command)
     - +30.3 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     -
     - 0 after 5 passes of the ECO's routing, as run 27
     - 35,933 (155 made RVT)
     - 5,525 of the top's own cells

   * - 32
     - ptc_host
     - commit c4909c8, outline 342.738 x 54.54 um
     - final after the timing ECO; sign-off FAIL (clocks, drc)
     - +1.6 (sign-off)
     - 0
     - +5.0 (sign-off)
     - none
     - 0 after 8 passes; the ECO's routing after 6
     - 40,527
     - 5,674
   * - 33
     - ptc_top
     - commit c4909c8 on run 32's views, outline 440.424 x 293.76 um
     - final after the threshold-voltage ECO; sign-off FAIL (slack, clocks, drc, levels; IR open)
     - +26.6 (sign-off)
     - 0
     - -22.0 (sign-off, FF)
     - none
     - 0 after 5 passes; the ECO's routing after 5 on its second try
     - 36,199 (911 made RVT)
     - 5,550 of the top's own cells
   * - 34
     - ptc_host
     - trial of commit 31c3ece's clock tree fixes from run 32's placement
     - final after the timing ECO; sign-off passed all but the record comparison
     - +8.4 (sign-off)
     - 0
     - +3.8 (sign-off)
     - none
     - 0 after 8 passes; the ECO's routing on its second try
     - 40,434
     - 5,674
   * - 35
     - ptc_host
     - commit 2ab807c, from its clock tree on, outline 342.738 x 54.54 um
     - final after the timing ECO and the SRAM-edge step; SIGNOFF PASS
     - +7.4 (sign-off)
     - 0
     - +1.5 (sign-off)
     - none
     - 0 after 8 passes; the ECO's routing after 6
     - 40,507
     - 5,678
   * - 36
     - ptc_top
     - commit 2ab807c on run 35's views, outline 440.424 x 293.76 um
     - final after the threshold-voltage ECO (round 1 of 11 applied); sign-off FAIL (clocks, routing; IR open)
     - +24.1 (sign-off)
     - 0
     - +1.2 (sign-off, FF)
     - none
     - 0 after 7 passes; the ECO's routing left 4 after 64 passes on its second try
     - 35,728 (68 made RVT)
     - 5,522 of the top's own cells
   * - 37
     - ptc_top
     - commit 8267c29 on run 35's views; run 36 up to its final stage
     - final after the timing ECO with the clock balanced again and the threshold-voltage ECO (round 0, no swap); sign-off FAIL (slack: hold at FF; clocks: slew at TT; IR open)
     - +37.3 (flow's report)
     - 0
     - -4.7 (sign-off, FF)
     - none
     - the ECO's routing 0 on its third try (two stopped on pins without access point)
     - 34,872
     - 5,460 of the top's own cells

   * - 38
     - ptc_top
     - commit 0285c5f on run 35's views; run 36 up to its final stage
     - final after the timing ECO (pins padded ahead of their run repeaters, window from the partition's sinks) and the threshold-voltage ECO (round 6 of 12, 158 swaps); sign-off FAIL in the chain on two pending rows that no longer failed; with them taken out, SIGNOFF OPEN (29 passed, IR open)
     - +39.2 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - none
     - the ECO's routing 0 on its first try
     - 35,814
     - 5,528 of the top's own cells
   * - 39
     - ptc_host
     - commit 0fad9c9 (constraints read afresh before the ECO's repair), from run 35's routed partition, in a build folder of its own
     - final after the timing ECO; SIGNOFF PASS (the top not yet built on it)
     - +7.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - none
     - the ECO's routing 0 on its first try
     - 40,491 instances other than fill, decap and taps (run 35 counted alike: 40,515)
     - 5,676
   * - 40
     - ptc_host
     - commit d149365, ``make signoff`` from a clean checkout into an empty build folder (release 1.0)
     - final after the timing ECO; bit for bit run 39; SIGNOFF PASS (28 passed), at the release bars PASS (29 passed)
     - +7.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - none
     - the ECO's routing 0 on its first try
     - 40,483
     - 5,676
   * - 41
     - ptc_top
     - commit d149365 on run 40's views, in the same chain (release 1.0)
     - final after the timing ECO and the threshold-voltage ECO (round 1 of 3, 87 swaps); SIGNOFF OPEN (28 passed, IR open), at the release bars FAIL on IR alone
     - +39.7 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - none
     - the ECO's routing 0 on its second try (the first stopped on DRT-1231)
     - 35,330
     - 5,488 of the top's own cells
   * - 42
     - ptc_host
     - mended RTL, commit 67ed1f0 (the partition's RTL as at 44d36e0), in ``make signoff``'s chain
     - final after the timing ECO; SIGNOFF PASS (28 passed) at commit 9739181
     - +1.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - none
     - 0 after 7 passes; the ECO's routing 0 on its second try (the first stopped on DRT-1231)
     - 41,530
     - 5,806
   * - 43
     - ptc_top
     - mended RTL, commit 44d36e0 on run 42's views, in the same chain; threshold-voltage ECO from 7d20b1f
     - final after the timing ECO and the threshold-voltage ECO (round 3 of 4, 93 swaps); SIGNOFF OPEN (27 passed, slack and IR open) at commit d1cc543
     - -12.0 (sign-off)
     - -18.4
     - +3.0 (sign-off, FF)
     - none
     - the ECO's routing 0 on its second try (the first stopped on DRT-1231)
     - 47,318
     - 7,082 of the top's own cells
   * - 44
     - ptc_host
     - run 42 with the clock trim (``make host-clock``, 19 cells to a faster flavour), in run 42's build folder
     - final after the timing ECO and the clock trim; SIGNOFF PASS (28 passed) at commit 0b694b4
     - +1.7 (sign-off)
     - 0
     - +6.4 (sign-off)
     - none
     - as run 42 (no routing)
     - 41,530
     - as run 42
   * - 45
     - ptc_top
     - run 43's layout on run 44's final views; threshold-voltage ECO from aa02c48 with SLVT setup swaps
     - final after the timing ECO and the threshold-voltage ECO (round 1, 135 swaps); SIGNOFF OPEN (28 passed, IR open) at commit 0b694b4
     - +14.6 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - none
     - as run 43 (no routing)
     - 47,318
     - as run 43

Records
-------

.. toctree::

   01_sizing
   04_top_trial
   06_grid_trial
   07_host_route
   11_top_route
   12_top_final
   13_host_clock_trial
   14_top_density_trial
   15_host_rebuild
   16_top_layer_trial
   17_host_eco
   18_top_run24
   19_top_eco
   20_top_swap
   21_rebuild
   22_outline
   23_chain
   24_chain
   25_chain
   26_release
   27_mend
   28_trim
