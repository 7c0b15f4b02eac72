One chain on the frozen outlines (runs 35 and 36)
=================================================

Runs 35 and 36 are the second chain on the frozen outlines, built by
``make signoff`` from the files of commit 2ab807c on 12 threads. The
partition was rebuilt from its clock tree on (``make host-eco`` ahead of the
chain, then the chain's own ECO stage once the SRAM-edge step below was
added), and the top from synthesis on the partition's new views. Both
sign-off runs and the own checks read these databases.

What changed since runs 32 to 34
--------------------------------

Partition:

- The clock-tree fixes that trial run 34 passed (``-distance_between_buffers
  50``, flops on repeaters moved to a leaf, no ``ICGx6p67DC``).
- Each SRAM's clock buffer hangs above the register leaf of its nearest flop,
  past any ``wire`` repeater below the leaf. In run 34 way 0's two SRAMs hung
  one stage too low and were clocked 75 ps after the mean register arrival
  at SS (337 to 339 ps against 263 ps, the partition alone).
- The ECO stage removes the SRAM grid's M4-M5 supply vias within 0.1 um of
  an SRAM pin edge (``host_sram_edge_vias.tcl``). At way 3's tag SRAM their
  M4 pads stood 38 nm from the wires that end on five of its pins, which the
  top's DRC read as run 33's two M4.S.2 markers, since the top takes the SRAM
  as a black box. Run 35 lost 55 of that SRAM's 110 VDD vias, one per bar
  stays. A clip of the partition's GDS read 10 M4.S.2 markers before and none
  after with the flow's deck.

Top:

- Clock wires in the tree step are estimated at the R and C that run 33's
  routed trunk, feed and run nets extract at (21.6 ohm and 0.126 fF a um),
  in place of M5's 19.3 ohm and 0.172 fF. On run 33's placement the step had
  read the east strip's branches 100 ps later than the routed wires gave.
- SRAM clock buffers hang on the register tree above the leaf of their
  nearest free-running register and take that register's branch delay. The
  binding SRAM had been padded from 181 to 510 ps at SS with RVT cells, got
  165 ps of it at FF, and was routed 100 ps late.
- The tree step pads early branches with LVT cells (``BUFx2_ASAP7_75t_L``),
  as the timing ECO already did. RVT cells gave the west strip 171 ps at SS
  for 86 ps at FF.
- The partition's views record its sinks' spread (``ptc_host_<corner>.sinks``),
  which the clock ECO reads in place of figures typed from runs 24 and 25.
- When its goals are not met, the threshold-voltage ECO applies the round
  with the best hold instead of its last round.

Partition, run 35
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree, after repair
     - +40.8
     - +11.6
     - 5,514 hold buffers
   * - Global route, after repair
     -
     -
     - no overflow; 454 more hold buffers
   * - Detailed route
     -
     -
     - 0 violations after 8 passes (15,268 after the first, 2,240, 1,400, 39,
       15, 14, 14, 0), 19 minutes
   * - Final, extracted
     - -10.6
     - +1.9
     -
   * - ECO, then final
     - +6.7 (its session)
     - +8.1 (its session)
     - 67 cells new or resized (63 hold buffers, port buffers on
       ``scan_out``); routing 196, 29, 24, 1, 1, 0; 55 supply vias removed
   * - Sign-off
     - +7.4
     - +1.5
     - SIGNOFF PASS, 28 checks passed

Sign-off (``-j 3 --record``, beside the top's build) passed every check:
setup +7.4 ps at SS, hold +1.5 ps, port registers within 48.6 ps of the mean
at FF (limit 58.8), clock slew 51.8 ps at TT, VDD drop 0.72% at way 3's tag
SRAM and VSS 0.57% (limit 1%), drc with its sampled windows. 40,507 cells,
53.8% utilization with the tree and hold buffers (50.5% without). The excerpt
is runs/excerpts/ptc_host_run35_signoff.txt.

.. image:: ../doc/images/ptc_host_routed.png
   :width: 600
   :alt: ptc_host of run 35, routed, with its eight SRAMs in one row between the logic at both ends

Top, run 36
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree, after repair
     - +4.6
     - -5.5
     - partition pins at 230.4 ps at SS with no delay buffer (run 33: 282.8
       ps with one), registers aimed at 453.9 ps; 865 delay buffers; 2,947
       hold buffers
   * - Global route, after repair
     -
     -
     - no overflow; 777 more hold buffers
   * - Detailed route
     -
     -
     - 0 violations after 7 passes (9,598 after the first), 23 minutes
   * - Timing ECO
     - +26.9
     - +5.0 (its session)
     - 2,338 cells new or resized, 4,413 nets routed again; the first try
       stopped on a pin without access point, the second ended after 64
       passes with 4 violations, and the stage went on
   * - Threshold-voltage ECO
     -
     -
     - goals not met in 11 rounds; round 1 applied (68 swaps), whose probe
       read hold +1.31 ps at FF and skew over both levels 119.5 ps at SS
   * - Sign-off
     - +24.1
     - +1.2 (FF)
     - SIGNOFF FAIL: clocks and routing; IR open under its ``tool:`` row

From the views to the end of the threshold-voltage ECO the top took 2 h 16
min (synthesis to placement 7 minutes, tree 3, global route 7, detailed route
23, final report and timing ECO 65 with two routing tries, threshold-voltage
ECO 31). Its sign-off took 26 minutes.

Sign-off read::

    fail port_skew/func/SS/clk: 0.071284 ns (at most 0.0588), u_ingress/s0_header[12]$_DFFE_PP_/CLK at 0.5319, mean 0.4606; 61 of 929 port registers over
    fail rules/Short/M6: 4 in .../routing/violations.txt: inst:u_host0 and net12091 at 368.292 248.400 um, inst:u_host0 and net12091 at 368.292 259.728 um, inst:u_host0 and net12132 at 368.324 248.464 um and 1 more
    fail drop/VSS: 3.3681 % (at most 2), 23.6 mV at u_host3 (197.289, 48.891)
    fail drop/VDD: 4.7959 % (at most 2), 33.6 mV at u_host1 (197.289, 179.835)

Slack, drc (none of run 33's M4.S.2 markers), lvs and levels passed. The
excerpt is runs/excerpts/ptc_top_run36_signoff.txt.

.. image:: ../doc/images/ptc_top_routed.png
   :width: 600
   :alt: ptc_top of run 36, routed, the top's cells by unit beside taps, fill, clock and hold buffers

The port-skew miss is the routed tree. Routed, the east and middle branches
reached their registers 35 to 45 ps before the target at SS (405 to 444 ps
against 469.8 ps), while the west strip's padded branches came in on it (464
to 490 ps); the calibrated estimate halved run 33's error but did not remove
it. The west port's registers (``u_ingress``) are then 71 ps after the top's
mean. The threshold-voltage ECO slowed the east branches by round 3 (21 top
registers over 55 ps from the mean) but at a hold of -1.08 ps at FF, so its
rule kept round 1.

The four shorts are the ECO's routing. Two nets of the timing ECO run north
on M6 at x = 368.29 and 368.32 um, within 0.37 um of ``u_host0``'s east edge,
where the partition's abstract keeps an M6 obstruction between the cut-outs
of its densely stacked east pins (``result_header``, ``walk_req_addr``,
``walk_rsp_data``). After 64 passes the router left them shorted to the
obstruction, and ``eco_route.tcl`` then checked only for unrouted nets. It now
fails on any violation left in its report and names the cells on those nets
for the next try (seen to read 4 violations and two nets on run 36's report,
and none on run 35's); that was not run through a routing.

The flow's final report, which reads the committed constraints afresh after
each ECO, names the same worst setup path as sign-off. Its hold differs by 4
ps on one input path, since it times both corners in one session:

.. list-table::
   :header-rows: 1

   * - Run 36, worst path
     - Flow's final report after the threshold-voltage ECO
     - Sign-off
   * - Setup
     - +24.15 ps, ``u_ingress/s1_bound`` to ``u_ingress/bind_rdata[23]``
     - +24.147 ps at SS, the same path
   * - Hold
     - -2.76 ps, ``dev_req_valid`` to ``u_ingress/s0_header_valid``
     - +1.2 ps at FF, the same path (+5.8 ps at SS)

Own checks on runs 35 and 36
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Runs 35 and 36
     - Runs 32 and 33
   * - Flat setup, SS, inside partitions / between levels / inside the top
     - 0 or better
     - +6.8 / +315.1 / +24.1 ps
     - +1.2 / +318.0 / +26.6 ps
   * - Flat hold, FF, inside partitions / between levels / inside the top
     - 0 or better
     - +4.5 / +7.8 / +2.9 ps
     - +1.9 / +3.1 / -22.0 ps
   * - Clock insertion, both levels
     - 600 ps
     - 592.9 ps at SS, 428.5 ps at FF
     - 657.6 ps at SS
   * - Clock skew over both levels
     - 100 ps
     - 119.5 ps at SS, 111.3 ps at FF
     - 204.8 ps at SS, 157.7 ps at FF
   * - Skew between the partition clock pins
     - 20 ps
     - 33.2 ps at SS, 30.3 ps at FF
     - 18.6 ps at SS
   * - Hold buffers, share of cell area
     - under 10%
     - partition 7.90%, top 7.91%, instance 7.90%
     - 8.02%, 8.65%, 8.14%
   * - SLVT share, instance
     - 32% of cells
     - 10.93%
     - 11.0%
   * - Partition utilization with tree and hold buffers
     - 54% +/- 1
     - 53.8% (50.5% without)
     - 53.7%
   * - IR over both levels, from sign-off
     - 3% per rail
     - VDD 0.72% + 4.80% = 5.52%, VSS 0.57% + 3.37% = 3.94%
     - 5.18%, 3.74%
   * - IR over both levels, the top's share from ``make top-ir-spread``
     - 3% per rail
     - VDD 0.72% + 0.97% = 1.69%, VSS 0.57% + 1.22% = 1.79%
     - 1.37%, 1.60%

Flat timing passed in both modes at both corners for the first time on these
outlines. Inside each partition the registers now spread over 66.9 ps at SS
(run 33: 101.4 ps) and the SRAMs over 55.7 ps (112.3 ps). The skew over both
levels runs from the top's earliest register (``u_walk_arbiter/rr_mask[1]``,
400.5 ps early at SS) to ``u_host2``'s latest SRAM. The partition pins came
apart once routed: ``u_host2`` and ``u_host3`` at 262.4 and 256.2 ps mean at
SS against 239.5 and 229.2 ps for ``u_host0`` and ``u_host1``, where the tree
step had read all four at 230.3 ps.

What the next chain needs
-------------------------

- The timing ECO balances the four partition pins and the top's branches on
  the extracted wires before its hold repair, so that its routing takes the
  delay cells with the hold buffers. The estimate alone leaves 35 to 45 ps
  between the strips and 33 ps between the pins.
- The partition abstract's cut-outs along the east edge leave no M6 track
  beside the stacked pins that a top net can take without meeting the
  obstruction; the ECO's routing now stops on what is left.
- The threshold-voltage ECO's final line names the goals of its last round,
  not of the round it applies (round 1 here).
