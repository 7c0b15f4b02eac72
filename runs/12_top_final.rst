Top to GDS (runs 16 and 18)
===========================

Run 16 took ``ptc_top`` from synthesis through detailed routing with the
committed flow, on the views of the routed partition of run 10. Its tree and
global route came out as in run 15:

.. list-table:: Run 16 up to global route
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - clock tree, after repair and legalization
     - -37.5
     - -46.1
     - 4,397
   * - global route, after repair
     - -4.3
     - +5.0 before legalization
     - 1,249 more

Partition pins were clocked at 272.6 to 272.7 ps at the slow corner (186.6 ps
fast) after one delay buffer on each run, and the top's registers at 465.3
to 505.0 ps (mean 483.8 against a target of 478.8), on placement parasitics.

Detailed routing did not converge. The first pass took 39 minutes on 8
threads and left 29,567 violations, and halfway through the second pass
23,065 were left, where the partition's own first two passes had gone from
15,309 to 2,336. The partition's abstract was the first suspect: written
with ``-bloat_occupied_layers``, it covers each of M1 to M6 with one
obstruction over the whole block, pins included, so every route into one of
the 1,800 partition pins ends inside an obstruction. Run 16 was stopped.

Run 18 repeats the top from the abstract, whose obstructions are now cut
open around each signal pin by the pin's shape grown two track pitches
(``flow/scripts/host_lef_cutouts.py``, 450 pin shapes). One pitch was not
enough: the clock pin, which the tree routes with double width and spacing,
then had no access point (DRT-0073 at global route). Global route closed
with no overflow at -1.8 ps of setup. The first detailed-routing pass,
however, counted as many violations as run 16 at every step (14,384 at 70%,
against 14,570), so the obstructions were not the main cause, and the cause
was not found in this pass. To get the final stage, sign-off and the flat
reports on a whole layout, run 18's detailed routing was cut short with
``make top-route TOP_ROUTE_PASSES=1 TOP_CORES=10``, which the router reads as
its last pass index, so it made two passes (40 and 35 minutes on 10
threads). They left 9,093 violations, down from 29,567 after the first, so
the router was converging when it was stopped.

.. list-table:: Violations left after the two passes of run 18
   :header-rows: 1

   * - Kind
     - Count
   * - end-of-line keep-out, M2 to M4
     - 3,992
   * - metal spacing, M2 and M3
     - 1,299
   * - shorts, M2 to M4
     - 1,541
   * - end-of-line spacing, M2 to M4
     - 959
   * - cut spacing, V3
     - 360
   * - others
     - 942

Of them, 7,521 lie in the east strip (x above 350 um), where the
stations of all four partitions' east pins, the walk arbiter, the
directory-entry cache and the egress buffer stand with their hold buffers,
and 1,334 in the west strip. The strips need more room or fewer
cells, which is the next round's work.

Results of run 18
-----------------

The final stage reported -66.8 ps of setup (TNS -281.8 ps) on extracted
parasitics, on the AHB-Lite read data outputs. The whole sign-off run
(``signoff run signoff/ptc_top.toml -j 14 --record``) passed lock, design,
bench, coverage, mutants (30 of 30, 20 of 20), gatesim (24 of 24 on the
synthesized and final netlists), size, crossings, placement, grid, power,
parasitics, corners, macros, sdc, constrained and exceptions. It failed on:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - slack output_setup/func/SS
     - -61.3 ps, 11 of 246 outputs (binding read data to ``ahb_hrdata``)
   * - slack hold, every mode and corner
     - -37.5 ps at SS (73 endpoints, ``dev_req_header`` into the west
       port's first stage), -10.2 ps at FF (31, ``scan_in`` into the top's
       segment)
   * - electrical slew
     - 68 pins over 320 ps at SS, worst 502 ps, on placement buffers of the
       AHB-Lite block's long nets
   * - clocks port_skew/func/SS
     - 15 of 934 port registers over 58.8 ps from the mean, worst 78.2 ps
   * - clocks slew at TT
     - 1,373 of 7,817 register clock pins over 60 ps, worst 133 ps
   * - ir drop
     - VSS 8.41% and VDD 6.77% against 2%, peaking inside the partitions'
       outlines (``u_host3`` and ``u_host1``)
   * - structure
     - 23 constant ``walk_req_addr`` bits and the unread ``ahb_htrans[0]``;
       both are now listed under ``[[allow]]`` with their reasons, and a
       structure run after that passed
   * - equiv macros
     - ``u_host0/scan_in[7:0]`` differ from synthesis, because the top's
       scan segment is stitched in front of them; they are now held at 0
       for the comparison, and an equiv run after that passed 6 of 6
   * - lvs shorts
     - 476 shorts, from the router's violations, VDD to VSS among them
   * - routing
     - the router's violations, by rule (end-of-line keep-out on M2 to M6
       first)
   * - rtl registers
     - 120 of 7,812 registers (``u_dir_cache.read_addr[1]`` and others)
       have next states that differ from the RTL's; not yet diagnosed

The drc check was still running when this record was written, so the run
has no verdict line, no report.json and no row in runs/signoff.csv yet.

The top's own timing at sign-off reads the partition through its Liberty
views, so paths inside the partitions are judged by the flat run. Flat
timing across both levels (runs/excerpts/flat_timing_run10_run18.txt) found
the partitions' own setup miss of run 10 in all four copies (-55.3 ps, 2,016
endpoints), 4 top endpoints at -40.0 ps, hold misses inside the top at SS
(-21.5 ps, 23 endpoints) and 59 paths between the levels at FF (-15.6 ps).
Setup between the levels has at least 334.7 ps to spare. The clock report
(runs/excerpts/clock_area_run10_run18.txt) gives a largest insertion of
564.4 ps and a skew over both levels of 130.2 ps at SS, where the top's own
registers spread as much and each partition's 104.5 ps. Hold buffers are
6.8% of the cell area of the whole instance and SLVT cells 11.4% of its
cells. Scan shift passed through all eight chains of the final netlists.
