Clock tree and routing of the partition
=======================================

Runs 07 to 10 took ``ptc_host`` (RTL commit 7d7edde) through the clock tree,
global and detailed routing to the final views, with ``make host-final``. The
flow's own timing repair after the tree is skipped. Our hook reads the
committed SDC again with the tree built, so that the port budgets count from the
registers' mean clock arrival, and then repairs setup at the slow corner and
hold at the fast one. The SRAM clock pins are taken off the net before the tree
is built, and each is driven afterwards by a buffer beside the pin, fed from the
branch above the leaf of the nearest flop.

Clock gates
-----------

Run 07 started from the placement of run 03. It split every clock gate with
more than 32 sinks and let the tree builder buffer the gated nets. The clock
arrivals at the flops still spread from 289 to 444 ps at the slow corner
(estimated parasitics), hold repair added 6,753 buffers, and global routing had
not cleared its overflow under the SRAM row after 60 extra iterations, so the
run was stopped there. Most of the spread came from the park buffer: each of its
20 slots has one gate for 153 flops, which the placer spreads over the whole
width of the partition, and the builder gave such nets trees of up to four
levels below the gate.

From run 08 on, every gate is copied so that each copy drives one compact group
of flops directly, and the copies stand in for leaf buffers. The tree is built
on ``clk`` alone (``-clk_nets clk``), with the builder's clusters for the gates
reduced from 4 within 84 um to 10 within 40 um. From run 09 on, each gate's
sinks are halved across their longer side until a group has at most 24 sinks
within 40 um, and each copy is sized for its load once the tree is built (the
smallest of ``ICGx4``, ``ICGx5``, ``ICGx6p67DC`` and ``ICGx8DC`` that keeps its
output slew within 45 ps at the slow corner). In run 10::

    Clock gates: 93, copies added: 526
    Clock gate sizes: ICGx4_ASAP7_75t_L 504 ICGx5_ASAP7_75t_L 55 ICGx8DC_ASAP7_75t_L 18 ICGx6p67DC_ASAP7_75t_L 42

Global routing overflowed in run 07 in the 12 um band under the SRAM row, which
carries all east-west traffic on M2 and M4 below M6. From run 08 on, the layer
adjustments are 0.20 on M2, 0.15 on M3 and M4 and 0.10 on M5 and M6, in place of
the platform's 0.25, and global routing converged in three or four extra
iterations.

SRAM pins
---------

Runs 08 and 09 stopped in detailed routing on pins of all eight SRAMs::

    [ERROR DRT-0255] Maze Route cannot find path of net u_lookup/data_word\[211\] in worker of routeBox ( 211470 15960 ) ( 215460 19950 ).

Run 08 had 661 cells in one 12 um channel between a tag and a data SRAM, so run
09 removed the channels' rows (the floorplan marks each channel with a placement
blockage, and the tap step removes the rows under it). It failed in the same
way. The cause was the row's height: the SRAMs stood flush with the north edge,
at 12.27 um, while their M4 pins lie on the 48 nm M4 track pitch from the
macro's origin, so every pin was 30 nm off its track. In run 10 the row's
bottom edge is at 12.24 um, the multiple of the pitch just below, and detailed
routing passed. The channels stay free of rows, which costs setup at placement
(+12.5 ps in run 03, -71.2 ps in run 10 with ideal clocks) that the repair after
the tree recovers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Clock arrivals, SS (ps)
     - Hold buffers
     - Overflow
     - DRC
   * - 07
     - global route, stopped
     - +6.2 (tree)
     - +7.3 (tree)
     - 289 to 444
     - 6,753
     - not cleared
     -
   * - 08
     - detailed route, failed
     - +0.2 (global route)
     - +10 (global route)
     - 230 to 311
     - 5,504
     - 0
     - DRT-0255
   * - 09
     - detailed route, failed
     - +0.3 (global route)
     - +10 (global route)
     - 208 to 275
     - 5,397
     - 0
     - DRT-0255
   * - 10
     - final
     -
     -
     - 203 to 311
     - 4,947
     - 0
     -
