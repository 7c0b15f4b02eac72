Scan, clock tree and routing of the top
=======================================

Runs 11 to 14 took ``ptc_top`` from placement through scan insertion, its own
clock tree and global routing, on the abstract of the placed partition of
run 03. That abstract has no partition clock tree, so its clock pin carries
the load of every partition register (1.0 pF at the slow corner) and its
arcs start at the clock pin. The trials read a run-time copy of it with a
clock pin load of 5 fF, as a built partition has, and set the partition's
own insertion by hand (273 ps at the slow corner, 178 ps at the fast one)
where the tree was balanced. Timing across the partition boundary is
therefore only indicative in these runs; scan, clock structure and
routability are not.

Scan
----

Every top flop except the two of the reset synchronizer is swapped for the
SDFH of its size and Vt on the floorplan, 7,815 in all, and every clock
gate's test enable goes to ``scan_en``. After global placement the flops are
stitched into eight chains of 976 or 977 top flops each: one path runs north
through the west strip and the western halves of the channels and back south
through the east strip, and is cut into eight equal pieces. Chain ``i``
starts at ``scan_in[i]``, passes its piece and enters ``u_host0/scan_in[i]``,
so the partitions follow as the RTL wires them. The order is written to
``build/ptc_top/scan_chains.txt`` for the shift simulation.

The placer had left the ``scan_in`` port buffers in the middle of the die,
on the way to ``u_host0``. Stitched there, the chain's first net crossed two
partitions (run 11), so they are moved back beside their ports.

Clock tree
----------

The trunk is built by script ahead of the tree builder. A binary tree of
BUFx12f stands in the west strip, with its leaves 2 um below each partition's
south edge, and each leaf drives an equal run of 164 um, with one repeater,
to the partition clock pin. A second branch from the root feeds the taps of
the top's trees: in the west strip directly, and in the east strip through a
line of repeaters 110 um apart along the middle channel. Each strip is cut
into bands (two in the west, four in the east, one for each channel in
between), and each band has a tap for its free flops and a tap for its clock
gates, at the middle of their sinks. The tree builder builds trees below the
taps only.

A clock gate with more than 24 flops is split into copies on the same
enable, by location (224 copies, 311 gates in all), and every gate is an
ICGx4 that drives its flops directly. Without this, the trees below the
large egress gates added three levels and their registers came 50 ps after
the partition registers, which no padding can correct. Each SRAM has its own
buffer beside its clock pin on the feed of its strip, so that it is not put
on a macro tree of its own.

After the tree, each branch (a gate, a flop tap or an SRAM buffer) gets
delay buffers in front of it until its registers' mean arrival meets the
target: the mean arrival at the partition pins plus the partition's own
insertion, which ``make top-abstract`` writes beside the views. The count
weighs both corners, since cells gain more than wires at the fast corner.

.. list-table:: Clock arrival in run 14, placement parasitics (ps)
   :header-rows: 1

   * - Corner
     - Partition pins
     - Target
     - Top registers, mean
     - Least
     - Most
   * - SS
     - 228.8 to 228.9
     - 501.8
     - 501.3
     - 485.9
     - 520.4
   * - FF
     - 158.0
     - 336.0
     - 326.2
     - 282.5
     - 355.5

Routing
-------

Global routing failed in runs 11 to 13. The global router closes the top
routing layer over a macro whose obstructions end one layer below it, so
with M7 on top no net could cross a partition, and nets that had pins in two
channels overflowed (673 in run 11). The global route is now given M8 with
no capacity (``flow/scripts/top_global_route.tcl``), which opens M7 over the
partitions, and detailed routing is held to M7. Run 13 then overflowed by 24
where ``u_host1``'s east walk pins meet their stations, where the platform's
25% reserve left two tracks; a reserve of 10% routed with no overflow (run
14), at 12.6% use overall.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Hold buffers
   * - 11
     - global route, failed
     - +14.2 (tree)
     - 0
     - -4.3
     - 673
     - 9,137
   * - 12
     - global route, failed
     - -9.1 (tree)
     - -14.6
     - -35.8
     - 572
     - 9,470
   * - 13
     - global route, failed
     - -2.1 (tree)
     - -2.4
     - +3.8
     - 24
     - 16,907
   * - 14
     - global route
     - +4.7
     - 0
     - +5.0 (repair margin)
     - 0
     - 14,296 and 590

The hold buffer counts of the trials are dominated by the boundary: the
placed partition's views launch its outputs at the clock pin, 273 ps before
the top's registers, and 1,059 paths into the top's stations took chains of
about ten buffers each. The scan shift paths took 1,982.
