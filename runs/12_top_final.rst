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
15,309 to 2,336. The partition's abstract was the cause: written with
``-bloat_occupied_layers``, it covers each of M1 to M6 with one obstruction
over the whole block, pins included, so every route into one of the 1,800
partition pins ends inside an obstruction. Run 16 was stopped.

The abstract's obstructions are now cut open around each signal pin, by the
pin's shape grown one track pitch on every side
(``flow/scripts/host_lef_cutouts.py``, 450 pin shapes), and run 18 repeats
the top from the floorplan on it.
