Scan, clock tree and routing of the top
=======================================

Runs 11 to 14 took ``ptc_top`` from placement through scan insertion, its own
clock tree and global routing, on the abstract of the placed partition.
That abstract has no partition clock tree, so its clock pin carries the load
of every partition register (1.0 pF at the slow corner) and its arcs start
at the clock pin. The trials read a run-time copy of it with a clock pin
load of 5 fF, as a built partition has, and set the partition's own
insertion by hand (273 ps at the slow corner, 178 ps at the fast one) where
the tree was balanced. Timing across the partition boundary is therefore
only indicative in these runs; scan, clock structure and routability are
not. Run 15 is the top on the abstract of the routed partition, written
from its final database and SPEF with the clock propagated, one corner a
session.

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
insertion, which ``make top-abstract`` writes beside the views (206.1 ps at
the slow corner and 136.4 ps at the fast one for the routed partition). The
count weighs both corners, since cells gain more than wires at the fast
corner.

With the partition pins at 229 ps, the partition's registers sit at 435 ps,
while the top's farthest registers, in the east strip beside the walk
arbiter and the directory-entry cache, are reached after about 490 ps. Every
run to a partition pin therefore got one more buffer, which moved the pins
to 273 ps and the partition registers to 479 ps, so that every branch of
the top could be balanced to them within 30 ps. This is above the 200 ps
that the plan gives for the pins; the insertion at the partition registers
stays under 500 ps.

.. list-table:: Clock arrival in run 15 (ps)
   :header-rows: 1

   * - Parasitics
     - Corner
     - Partition pins
     - Partition registers, mean
     - Top registers, mean
     - Least
     - Most
   * - placement
     - SS
     - 272.6 to 272.7
     - 478.7
     - 480.9
     - 465.0
     - 502.9
   * - placement
     - FF
     - 186.5 to 186.6
     - 323.0
     - 316.0
     - 271.0
     - 343.2
   * - global route
     - SS
     - 264.0 to 295.2
     - 492
     - 507.0
     - 482.3
     - 540.6
   * - global route
     - FF
     - 176.1 to 208.8
     - 334
     - 336.0
     - 281.6
     - 363.7

The balance is made on placement parasitics, with the clock wires taken on
M5. On the global route the long feed to the east strip came out about 60 ps
slower and the run to ``u_host2`` 30 ps faster than the other runs, so the
spread between partition pins (31 ps) and across the top's registers
(58 ps at the slow corner, 82 ps at the fast one) exceeds the plan's 20 ps
and 30 ps.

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
     - DRC
     - Hold buffers
     - Top cell area (um2)
   * - 11
     - global route, failed
     - +14.2 (tree)
     - 0
     - -4.3
     - 673
     -
     - 9,137
     -
   * - 12
     - global route, failed
     - -9.1 (tree)
     - -14.6
     - -35.8
     - 572
     -
     - 9,470
     -
   * - 13
     - global route, failed
     - -2.1 (tree)
     - -2.4
     - +3.8
     - 24
     -
     - 16,907
     -
   * - 14
     - detailed route, stopped
     - +4.7
     - 0
     - +5.0 (repair margin)
     - 0
     - 41,975 after the first pass
     - 14,296 and 590
     - 5,946
   * - 15
     - detailed route
     - -31.4
     - -251.6
     - +0.9
     - 0
     - 32,533 after the first pass
     - 4,180 and 768
     - 5,201

Slack is the flow's after global-route repair, at both corners, with
``scan_en`` cut from timing (sign-off holds it constant in every mode). The
area counts the top's own cells without taps, fill or macros.

The hold buffer counts of the trials are dominated by the boundary: the
placed partition's views launch its outputs at the clock pin, 273 ps before
the top's registers, and 1,059 paths into the top's stations took chains of
about ten buffers each. The scan shift paths took 1,982.

Run 15
------

The routed partition's abstract kept the placed one's LEF byte for byte, so
run 15 took the placement of run 13 and started at the clock tree. Global
routing closed with no overflow. The worst setup path runs from a binding
register of the AHB-Lite block at the south-east to a binding flag of the
west port, across the die::

    u_ahb_regs/bind_bus[5]$_DFFE_PP_ -> u_ingress/bound[134]$_SDFFE_PN0P_   -31.4 ps (SS)

Its launch clock comes through the east feed, which the global route made
85 ps later than the west branch of the capture, against about 10 ps on
placement parasitics. Hold buffers took 5.3% of the top's cell area after
global route. An early sign-off run on the global route passed lock,
placement, exceptions, constrained and sdc.

Detailed routing of run 15 was stopped after its first pass, which took
45 minutes on 8 threads and left 32,533 violations. The stages before it had
been run by hand from older results, so run 16 repeats the whole top from
synthesis with the committed flow (runs/12_top_final.rst).
