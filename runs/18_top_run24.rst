Top on the routed partition (run 24)
====================================

Run 24 is the first top built on views of the routed partition (run 21's
final stage), with run 22's global-route layer adjustments, on 8 threads
(``TOP_CORES``). Its sign-off and flat timing use the partition of record
as it stands after the partition's own ECO; that changed no pin, and the
views written from it differ from run 21's by 0.1 ps of insertion and not
at all in the LEF.

Binding read data
-----------------

In runs 18 and 22 ``ahb_hrdata`` missed its output budget by about 60 ps.
The binding read data registers, left out of the west strip's fence, still
stood beside the binding SRAM in the west strip, and their data crossed the
die to the AHB-Lite block under the east strip. Run 24 holds them under the
east strip along the south edge during global placement
(``flow/scripts/top_floorplan.tcl``). The first try fenced the registers
alone and read -204 ps at the tree: the inverter behind each register (the
scan flops have only QN) stayed in the west strip's fence, so the data
crossed the die twice. With the 30 inverters moved into the same fence the
tree stage read +5.2 ps, and the routed top meets every output budget.

Figures by stage
----------------

Flow reports, SS for setup and FF for hold unless marked, on placement
parasitics up to the tree, global-route parasitics after it, extracted
parasitics at the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree, after repair
     - +5.2
     - -4.1
     - partition pins at 243.7 ps with no delay buffer, top registers aimed
       at 484.2 ps; 364 clock-gate copies, 735 delay buffers; 3,832 hold
       buffers
   * - Global route, after repair
     - +0.7
     - 0 violations
     - no overflow; 1,660 more hold buffers
   * - Detailed route
     -
     -
     - 0 violations after 8 passes (9,688 after the first, 1,355, 704, 18,
       2, 1, 1, 0); 1 h 49 min on 8 threads, 19.5 GB at the peak
   * - Final, extracted
     - +42.4
     - -55.0 at SS, 138 endpoints (``dev_req_valid`` into the west port's
       first stage); -7.3 at FF into ``u_host2``
     - 76,253 um2 of design area with the partitions (68%)

Stages took 20 minutes from floorplan to the end of the tree, 27 for
global route, 109 for detailed route and 8 for the final report.

Timing ECO, stopped
-------------------

The ECO stage on the routed top repaired hold with a margin of 8 ps: 901
endpoints, 1,103 hold buffers and 4 slew buffers, 2,205 nets to route again,
setup unchanged at +42.4 ps. Its routing session took 5 minutes for pin
access and 31 and 33 minutes for the first two passes (757 and 161
violations), and was stopped in the third pass so that the top could be
signed off within the session. Run 24's layout of record is therefore the
final stage before that ECO, and its hold misses are listed. The recipe of
``make top-eco`` was called step by step rather than through make, because
the partition under the top had changed since the top's abstract was taken.
