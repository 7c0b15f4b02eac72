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
     - -56.8 (sign-off, SS)
     - -2.4 (sign-off, SS)
     - 203 to 311
     - 4,874
     - 0
     - 0

Run 10 has 38,199 placed cells with 5,449 um2 of cell area, 57.1% of the core
with taps and SRAMs. Hold buffers take 6.5% of the cell area and SLVT cells are
14.0% of the cells. The router's checker and sign-off's routing check found no
violation.

Sign-off of run 10
------------------

``signoff run signoff/ptc_host.toml -j 8`` failed. The routing, drc, lvs,
equiv, grid, placement, macros, power and constraint checks passed. The items
that failed on the layout are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack setup/func/SS
     - -56.8 ps, 577 of 14,431 endpoints, -5.68 ns in all
     - Paths from the park buffer's wait list over long buffered nets into
       the SRAM inputs and the lookup's valid bits; global route had
       +0.1 ps
   * - slack hold/func/SS, hold/shift/SS
     - -2.4 ps, one endpoint (``lookup_header[9]``)
     - Repair judged hold with a margin of 10 ps at the fast corner only
   * - electrical slew (every mode and corner)
     - 97 pins over 320 ps at SS, worst 441 ps
     - Enables of the copied clock gates, which fan out across the partition
   * - electrical port_buffers
     - 7 ``scan_in`` ports
     - The chains were stitched straight from the port to their first flop
   * - clocks port_skew/func/FF
     - 59.5 ps against 58.8 ps
     - ``slot4_valid`` is clocked by a leaf buffer 60 um away
   * - ir drop/VSS
     - 1.68% (11.8 mV) against 1%
     - Two strong clock buffers on the rail stub beside the SRAM row's east
       end, whose rails reach their first M5 strap only 5 um out

Sign-off's clock figures were 256 ps of mean arrival at SS, 104 ps of skew and
54 ps of clock slew at TT. The skew is over the 50 ps that the partition is
allowed, although the port registers stay within 59 ps of the mean.

A scripted ECO on the routed database was tried and is not part of the flow.
It buffered the bare ``scan_in`` ports, moved the clock buffers off the rail
stubs and the SRAMs' own clock buffers to their channel's mouth, moved the
flops that sat far from their leaf, and ran ``repair_design``, then setup
repair in mode func and hold repair. Its repair reached +5.2 ps of setup and
+5.2 ps of hold with 112 new or resized cells, but its detailed route began
with 541,280 violations and was stopped. The ECO had extracted its own
parasitics first, and ``extract_parasitics`` drops the router's patches.
Reading the final stage's SPEF instead, a second trial had 681 violations
halfway through the first iteration and stopped with DRT-1231 (a pin without
access point), and a third, after an incremental global route, rerouted every
net over the old wires (825,137 violations at 70% of the first iteration).
The views of run 10 are therefore as routed.

Not checked here: the gate-level simulation and the unread ``walk_rsp_data``
inputs, which fail on the netlist of synthesis as well and are not layout
matters.
