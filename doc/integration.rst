Integration notes
=================

``ptc_top`` is one instance of the PASID translation cache and table walker of
the multi-host CXL switch. It serves four hosts. Device request headers enter
on its west edge, are steered by bus number to the partition of their host,
and leave on its east edge remapped, beside the walk-read and invalidation
channels. It runs on one clock, ``clk``, and is programmed through an
AHB-Lite register block on the south edge. These notes are for the chip team
that places the instance. The ports and what happens at them are in
:doc:`interface`, and the design, its floorplan and its clocking are in
:doc:`plan`.

The figures come from partition run 44 and top run 45, the layouts of the
RTL as it stands. Each figure below names the run or check that gave it, and
where a figure was not measured on runs 44 and 45 the text says so. The chain
of ``make signoff`` built both levels in an empty build folder on 12 threads
as runs 42 and 43, and the partition's clock trim and the top's SLVT setup
swaps, two ECOs without routing, then made runs 44 and 45 from them
(runs/27_mend.rst, runs/28_trim.rst). The outlines, pins, grid and power
sources are those of release 1.0 (runs 40 and 41). ``make budget-contexts``
passes on runs 44 and 45, and ``make top-final-timing`` on run 45 reads setup
+14.59 ps and hold +3.01 ps, as sign-off does.

Status
------

The partition is signed off. The top is not, and neither is the instance,
because the top's static IR drop stays open as a fault of the command.
Every other sign-off check of both levels passes.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition, run 44
     - Top, run 45
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 28 checks passed, IR open
   * - Worst setup slack, SS
     - +1.7 ps
     - +14.6 ps
   * - Worst hold slack, FF
     - +6.4 ps
     - +3.0 ps
   * - Port registers from the mean clock arrival (at most 58.8 ps)
     - 47.1 ps at FF
     - 33.3 ps at SS
   * - Clock slew at TT (at most 60 ps)
     - 40.8 ps
     - 57.8 ps
   * - Routing
     - no violation
     - no violation
   * - Static IR drop per rail (the level's share)
     - VDD 0.72%, VSS 0.41% (1%)
     - VDD 4.76%, VSS 3.34% (2%), open as a fault of the command

The IR drop is held open as a fault of the command, because its drop run
draws each partition's whole current at one node (see Power). Both verdicts
are those of the sign-off runs that wrote the record.

Flat timing across both levels on the extracted parasitics of runs 44 and 45
(``make flat-timing``) meets setup and hold in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - Worst slack, mode ``func`` (ps)
     - Inside the partitions
     - Between levels
     - Inside the top
   * - Setup at SS
     - +1.7
     - +386.2
     - +14.6
   * - Hold at FF
     - +4.0
     - +3.1
     - +3.0
   * - Hold at SS
     - +17.8
     - +7.4
     - +10.0

The clock report of the same runs gives an insertion of 591.8 ps at SS
(limit 600) and a skew over both levels of 78.9 ps at SS and 94.3 ps at FF
(limit 100). The IR drop of both levels fails as the sign-off reports give
it and meets its limit with the top's drop spread along the partitions'
straps (see Power).

Four instances in the switch
----------------------------

The 16-host switch has four instances of ``ptc_top``, from one GDS and with
no parameter to set. Each instance is independent. It has its own binding
table, remap caches, directory-entry cache, walk-read channel, invalidation
channel and AHB-Lite registers, and nothing passes between instances.

An instance knows only its four local hosts. ``host_req_host``,
``walk_req_host`` and ``inv_req_host`` are two bits wide, and partition
``u_hostN`` serves local host N. The switch therefore maps each of its 16
hosts to one instance and one local host. For the switch this means:

- A device's headers go to the instance whose binding table binds the
  device's bus to a local host. A bus that an instance leaves unbound
  completes there with ``UNBOUND``.
- Software programs the binding table of each instance through that
  instance's own AHB-Lite port.
- The walk reads of an instance go to the memories of its own four hosts,
  chosen by ``walk_req_host``.
- An invalidation of scope 0 covers the four hosts of the instance that takes
  it. An invalidation of every host in the switch is sent to all four
  instances, and it is complete when all four have signalled
  ``inv_cpl_valid``.

Placing the instance
--------------------

The instance is a hard macro of 440.424 by 293.76 um (129,379 um2, ``make
area-vt`` on run 45). It is built to stand at R0, so that the device side
faces west, and its pins lie on the die boundary. Signals use M1 to M7, and M8 and M9 carry the
supply mesh, which leaves no layer over the instance for the chip's wires. The
M4 and M5 pins lie on tracks that start 0.012 um from the instance's origin
at a pitch of 0.048 um. An origin on a multiple of 0.192 um, a common
multiple of the M4 to M7 track pitches, keeps every pin on the chip's tracks,
as it does for the partitions inside the top.

Inside, the four partitions (342.738 by 54.54 um each) stand in one column at
R0 with ``u_host0`` at the north. The channels between them are 10.74 to
10.93 um wide (``make area-vt`` on run 45, against at most 12 um). The west
strip (25.92 um) holds the west port, the binding SRAM and the west
stations, and the east strip (71.766 um) holds the east stations, the egress
buffer, the walk arbiter, the directory-entry cache and the invalidation
controller. The AHB-Lite registers sit at the south-east.

Each channel meets the chip on its own edge. The device side is to the west.
The host side, the memory side and the source of invalidations are to the
east, and the fabric's AHB-Lite, the clock, reset and scan are to the south.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
   * - ``u_host0``
     - (25.92, 219.84)
   * - ``u_host1``
     - (25.92, 154.368)
   * - ``u_host2``
     - (25.92, 89.088)
   * - ``u_host3``
     - (25.92, 23.808)

These origins follow from the floorplan settings of the top. No check of
run 45 reports them as such, but the channel widths that ``make area-vt``
measured on run 45 agree with them.

Pins
----

Pins are spread evenly over a span of each edge, in the order below. Edge
positions are in um from the die's south-west corner. The order is written
in ``flow/scripts/top_pins.tcl``. A range is placed in the order written, and
a name with ``*`` takes its bits from the highest to the lowest.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - Edge
     - Layer
     - Span
     - Pins, in order
   * - west
     - M4
     - y from 274.332 down to 23.772, 130 pins
     - ``dev_req_header[127:64]``, ``dev_req_valid``, ``dev_req_ready``,
       ``dev_req_header[63:0]``
   * - east
     - M4
     - y from 274.332 down to 23.772, 407 pins
     - ``walk_req_addr[63:32]``, ``walk_req_valid``, ``walk_req_ready``,
       ``walk_req_host*``, ``walk_req_id*``, ``walk_req_addr[31:0]``,
       ``walk_rsp_data[127:64]``, ``walk_rsp_valid``, ``walk_rsp_error``,
       ``walk_rsp_id*``, ``walk_rsp_data[63:0]``,
       ``host_req_header[127:64]``, ``host_req_valid``, ``host_req_ready``,
       ``host_req_host*``, ``host_req_status*``, ``host_req_domain*``,
       ``host_req_header[63:0]``, ``inv_req_valid``, ``inv_req_ready``,
       ``inv_req_scope*``, ``inv_req_host*``, ``inv_req_rid*``,
       ``inv_req_pasid*``, ``inv_cpl_valid``, ``inv_cpl_ready``
   * - south
     - M5
     - x = 12.972
     - ``clk``, under the middle of the west strip where the clock trunk
       starts
   * - south
     - M5
     - x from 189.276 to 205.308
     - ``scan_in*``, ``rst_n``, ``scan_en``, ``scan_out*``, under the middle
       of the partition column beside the partitions' own reset and scan pins
   * - south
     - M5
     - x from 370.668 to 438.444, 86 pins
     - ``ahb_hsel``, ``ahb_htrans*``, ``ahb_hwrite``, ``ahb_hsize*``,
       ``ahb_haddr*``, ``ahb_hready``, ``ahb_hwdata*``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata*``, under the east strip

Every west and east pin is 0.192 by 0.024 um, and every south pin 0.024 by
0.192 um. The east pins stand 0.62 um apart and the west pins 1.94 um apart.
The pin order that ``make handoff-pins`` wrote from the layouts of runs 44
and 45 (``doc/ptc_top_pin_order.txt``) has these spans and counts.

The partition's intended pin order is the floorplan input
``flow/ptc_host/pin_order.txt``. Inputs from the west stations (``lookup_*``)
are on its west edge, and its outputs, walk and invalidation pins on its east
edge, each over about 52 um at the middle of the edge on M4 and M6 in turn.
Scan, reset and clock are on its south edge, 37.9 um from the first pin to
the last in the pins written from run 44 by ``make handoff``, with ``clk`` at
the middle.

Clock
-----

``clk`` is the only clock, at 1.176 ns in mode ``func`` and 10 ns in mode
``shift``, with 35 ps of setup and 8 ps of hold uncertainty. Inside the
instance a binary tree of buffers in the west strip drives the four
partitions' clock pins through runs of equal length, one in the channel below
each partition, and a second branch feeds the taps of the top's own trees.
Each partition is built for an arrival of 200 ps at its clock pin and at most
300 ps of its own insertion. The top's registers and SRAMs are balanced to the
partitions' registers, and the SRAM clock pins hang on the register tree.

The top's timing ECO balances the tree again on the routed wires. An early
partition clock pin is delayed by buffers placed in front of the repeater
that drives its run net, not at the pin itself, so the pin keeps the slew of
its run net. Run 45 keeps the timing ECO of run 43, which read the four
pins at 249.5, 233.0, 257.1 and 247.9 ps at SS on the partition views of
run 42 and put one ``BUFx4_ASAP7_75t_L`` ahead of ``clk_run_u_host1``
(runs/excerpts/ptc_top_run43_eco_clock.txt). A buffer right at a pin would
drive it with a sharper edge and speed up the partition's own first stages,
which the partition's timing view does not show (see What the partition's
timing model leaves out).

The instance's port budgets count from the mean clock arrival at its
registers, not from ``clk``. The chip's registers that trade data with the
instance should therefore be clocked at that mean arrival, which the chip's
tree can take as the insertion delay of the ``clk`` pin. The clock report of
runs 44 and 45 (``make clock-report``, mode ``func``, on the extracted
parasitics of both levels, runs/excerpts/clock_report_run44_45.txt) gives,
in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Mean arrival at the top's registers from ``clk``, which the port
       budgets count from
     - 493.9
     - 321.4
     -
   * - Latest arrival at a flop or SRAM clock pin (insertion)
     - 591.8
     - 425.4
     - 600
   * - Skew over both levels
     - 78.9
     - 94.3
     - 100
   * - Spread of the four partition clock pins
     - 9.3
     - 10.2
     - 20 (share)
   * - Latest arrival at each of the four partition clock pins
     - 269.5 to 279.4
     - 192.7 to 204.1
     - 200 (budget)
   * - Insertion inside each partition, from its clock pin to its latest
       sink
     - 308.1 to 313.0
     - 219.2 to 221.5
     - 300 (budget)

Top sign-off of run 45 counts the port budgets from the same mean arrival
(493.9 ps at SS and 321.4 ps at FF). Skew is taken on each sink's arrival
without the OCV derates, which is the mean of its early and late arrival.

Insertion meets the limit of 600 ps, with 8.2 ps to spare at SS at the
partition register ``u_host2/slot5_header[76]``. The skew over both levels
meets the limit of 100 ps at both corners, with 21.1 ps to spare at SS and
5.7 ps at FF. At SS it runs from the way-0 tag SRAM of ``u_host3`` (471.0 ps)
to that same register (549.9 ps), and at FF from the top's register
``u_ingress/bus_host[246]`` (302.7 ps) to the way-0 data SRAM of ``u_host2``
(397.0 ps). The partition clock pins are 9.3 ps apart at SS and 10.2 ps at
FF, within the 20 ps that the plan gives them out of the 100 ps. At SS
``u_host0`` is reached first (251.4 ps, mean arrival) and ``u_host1`` last
(260.7 ps), and at FF ``u_host1`` first (180.6 ps) and ``u_host2`` last
(190.8 ps). The 200 ps at the pins and the 300 ps inside a partition are the
plan's split of the 600 ps. At SS both are exceeded, by up to 79.4 ps and
13.0 ps. At FF the pin of ``u_host2`` exceeds 200 ps by 4.1 ps, and the
insertion inside every partition holds. In runs 44 and 45 the instance
therefore meets the specification's insertion and skew limits, with little to
spare in insertion at SS and in skew at FF, and the chip team should balance
to the figures above rather than to the budgets.

A chip register that is clocked away from the mean arrival moves the budget
by the same amount. For example, a register that drives ``dev_req_header``
and is clocked 30 ps after the mean arrival leaves 500 ps of the 530 ps
budget for its clock-to-output and wire.

Reset
-----

``rst_n`` is asynchronous and active low. It clears a two-flop synchronizer
at once, and the synchronized reset then passes two more registers to every
partition and to the top's own units, so that all of them leave reset on one
edge. The registers after the synchronizer reset synchronously, so ``clk``
must run while ``rst_n`` is low. The path from ``rst_n`` to the
synchronizer is bounded to one period and has no hold check, and the
synchronizer is on no scan chain.

Counting the rising edges of ``clk`` after ``rst_n`` rises:

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - 2
     - The synchronizer releases
   * - 4
     - Every register leaves reset
   * - 5
     - ``dev_req_ready`` and ``inv_req_ready`` may rise. An AHB-Lite
       transfer whose address phase ends here or later is served normally,
       and one that ends earlier gets the two-cycle ERROR response.

While the instance is in reset, ``dev_req_ready``, ``inv_req_ready``,
``host_req_valid``, ``walk_req_valid`` and ``inv_cpl_valid`` are 0, walk
responses are ignored and a selected AHB-Lite transfer gets ERROR. The memory
side of the walk-read channel must share the instance's reset, because a
response for a read issued before the reset is ignored.

At power-up the AHB-Lite outputs need more care, and the fabric's master must
be held in its own reset for at least three rising edges of ``clk`` from the
first one with ``rst_n`` low. The reason is in the register block:

- ``rst_n`` low clears the synchronizer at once, and the register block
  counts itself in reset from then on. The binding-wait flag is cleared at
  the first edge, whichever way its own reset stands.
- The first ERROR flop has no reset. It takes the bus and the binding-wait
  flag at each edge, so it is defined from the second edge, and the second
  ERROR flop, which copies it, from the third.
- ``ahb_hreadyout`` is high only while neither the first ERROR flop nor the
  binding-wait flag is set, so it is defined from the second edge.
  ``ahb_hresp`` is the OR of both ERROR flops, so it is defined from the
  third.

The master's ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` must be defined
from the first edge, as they are while the master is in reset. A reset of a
running instance has no such gap. The four-state simulation
(``make four-state``, on the synthesized netlists that runs 44 and 45 keep
from runs 42 and 43) passed, and saw ``ahb_hreadyout`` known from the
second edge, ``ahb_hresp`` from the third and the other valid and ready
outputs from the first (runs/excerpts/scan_four_state_run44_45.txt).

Scan
----

Scan is mux-D. The instance has eight chains, and chain i runs from
``scan_in[i]`` through its segment of the top's flops and then through chain i
of ``u_host0`` to ``u_host3`` to ``scan_out[i]``. ``scan_en`` is 1 in mode
``shift``, where every flop takes its scan input and every clock gate is held
open through its test enable, and 0 in ``func``. Shift runs at 100 MHz. The
scan test holds ``rst_n`` high. Every scan flop of the kit inverts its scan
input, so a chain inverts once for each flop it passes.

The shift simulation through every chain of the sign-off netlists of runs 44
and 45 (``make scan-sim``) passed at both levels and reported these chains
(runs/excerpts/scan_four_state_run44_45.txt):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops of the top's segment
     - Flops in each partition
     - Flops from ``scan_in`` to ``scan_out``
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0, 1, 2, 4, 5, 6
     - 1,165
     - 837
     - 4,513
     - inverting
   * - 3, 7
     - 1,166
     - 837
     - 4,514
     - non-inverting

Every partition chain holds 837 flops and so inverts on its own. In
functional operation ``scan_en`` must be held at 0, since it selects every
flop's scan input and holds every clock gate open.

Power
-----

The supply pins are the vertical M9 straps, VDD and VSS, 1.6 um wide, one of
each in every 10.8 um. The instance's grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018, 0.54
     - Cell rails
   * - M5
     - vertical
     - 0.12, 5.4
     - Cells of the strips and channels, at a pitch of 2.7 over the SRAMs
   * - M6
     - horizontal
     - 0.288, 5.4
     - Cells of the strips and channels
   * - M7
     - vertical
     - 0.544, 10.8
     - Over the whole die, with a via at every crossing of a partition's M6
       supply pins, wherever the partition stands
   * - M8, M9
     - horizontal, vertical
     - 1.6, 10.8
     - Mesh to the bumps

Inside each partition the horizontal M6 straps run its full width and are its
supply pins, so the top's vertical M7 straps cross every one of them.

The instance expects its supply at bumps on M9. Each rail is fed on every
fourth of its M9 straps (43.2 um apart) and on its easternmost one, at a pitch
of 50 um along the strap, and the two rails are staggered by half those
pitches. VDD bumps start on the westernmost VDD strap and VSS bumps on the
third VSS strap, and along a strap VDD starts 25 um and VSS 50 um above its
south end. A bump is taken as a 16 um pad, so it feeds its strap over 16 um.
The positions are written from the built grid by
``flow/scripts/top_bumps.tcl`` (``make top-bumps``) and are the sources of the
top's sign-off of static IR drop, listed under ``[power]`` in
``signoff/ptc_top.toml``. VDD has 66 bumps on 11 straps from x = 9.68 um,
with centres from y = 26.071 um, and VSS 55 on 11 straps from x = 28.08 um,
with centres from y = 51.071 um, each given as five points under its pad.
The sign-off of run 45 fed VDD at those 330 points and VSS at those 275. The
chain of runs 42 and 43 checked the sources of both sign-off configurations
before either level was signed off (runs/27_mend.rst), and runs 44 and 45
changed no wire of the grid. The chip's bumps must feed the instance at these
positions or more densely, or the drop below is not what the chip gets.

The static IR-drop limit of 3% per rail is shared out between the levels,
since their drops add. The partition has 1%, measured with its M6 straps fed
only where the top's M7 straps cross them (320 VDD and 310 VSS feed points in
the sign-off of run 44), and the top has 2%, with each 256x64 SRAM at 2 mW
and each smaller one at 1.2 mW. The sign-off command draws each partition's
whole current at one node at its centre, which no grid can make physical for
a partition fed along its straps, so the top's item stays open as a fault of
the command. Our own check, ``make top-ir-spread``, spreads each partition's
current over 32 tiles along its straps and stands in for it.

.. list-table::
   :header-rows: 1

   * - Drop per rail (%)
     - VDD
     - VSS
     - Limit
   * - Partition, at the top's crossings (partition sign-off, run 44)
     - 0.72
     - 0.41
     - 1
   * - Top, whole partition current at one node (top sign-off, run 45)
     - 4.76
     - 3.34
     - 2
   * - Top, current spread along the partitions' straps (``make
       top-ir-spread``, run 45)
     - 0.97
     - 1.20
     - 2
   * - Both levels, from the two sign-off reports (``make ir-sum``, runs 44
       and 45)
     - 5.48
     - 3.75
     - 3
   * - Both levels, with the spread figure for the top
     - 1.69
     - 1.61
     - 3

The top's sign-off of run 45 reads VDD 4.7569% (33.3 mV) at ``u_host1``
(197.289, 179.835) and VSS 3.3409% (23.4 mV) at ``u_host3`` (197.289,
48.891), the nodes where it draws those partitions' currents, against at most
2%. The sign-off run of record reports the item as OPEN under its row in
``signoff/pending``. ``signoff run --release``, which allows no open item,
was not run on runs 44 and 45. Added as the two sign-off reports give them,
the levels drop 5.48% on VDD and 3.75% on VSS, over the limit of 3% on both
rails, and ``make ir-sum`` fails on runs 44 and 45. The top's share in that
sum is the command's figure, which misses its own 2% on both rails. With the
spread figure in its place, the levels add to 1.69% and 1.61%, within 3%.
That sum is our addition of the two figures, and no check of the sign-off
command has passed on it, so the instance's IR drop is not signed off. The
worst points of the spread run on run 45 are in ``u_host1`` (VDD, 6.76 mV)
and ``u_host3`` (VSS, 8.39 mV).

Sign-off gives 182.7 mW for the instance (top run 45, on the workload test at
TT in mode ``func``), with each partition counted at the 39.47 mW of partition
run 44. The SRAMs have only the power that their Liberty and the stated
macro figures give, so the power and IR figures are estimates.

Port budgets
------------

Budgets count from the mean clock arrival at the instance's registers, apply
to both directions of a channel, and hold in both modes. They are the
specification's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the instance
     - Edge
   * - ``dev_req_*``
     - 530 ps
     - west
   * - ``host_req_*``
     - 590 ps
     - east
   * - ``walk_*``, ``inv_*``
     - 470 ps
     - east
   * - ``ahb_*``, ``scan_*``
     - 470 ps
     - south

An input may arrive at its pin up to the budget after the mean clock arrival,
and the instance uses the rest of the period less the 35 ps of uncertainty
(611 ps for ``dev_req_*``). For an output, the chip has the budget from the
pin to its register. The hold budget is 0 in both directions. An input may
change from the mean clock arrival on, and an output changes no earlier than
that, so the chip meets hold with its own wires and skew. Inputs are timed as
driven by a BUFx2_ASAP7_75t_R and outputs as loaded with 10 fF. A weaker
driver or a larger load needs its own check. Note that the top's port
registers do not all see the clock at the mean arrival. Sign-off of run 45
holds all 913 of them within 33.3 ps of it at SS, 17.5 ps at TT and 17.1 ps
at FF, against at most 58.8 ps (see Status;
runs/excerpts/port_skew_run44_45.txt).

The partition's budgets are internal to the instance, but they are what lets
one partition netlist serve in all four places. Every partition port meets a
station register of the top beside its pin, so one budget serves every port
of the partition, in ps from the mean clock arrival at the partition's
registers:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Late (max)
     - Early (min)
   * - Inputs
     - 200
     - 30
   * - Outputs
     - 200
     - -50

They were derived with a station clocked within 25 ps of the partition's mean
arrival (10 ps between partition clock pins and 15 ps on the top's
branches). An input arrives late after 25 ps of skew, 67 ps of
clock-to-output at the slow corner and about 30 ps of wire and buffer, 125 ps
in all, so 200 ps leaves the top 75 ps. It arrives early after 30 ps of
clock-to-output at the fast corner, which is the minimum. An output must
arrive 85 ps before the station (25 ps of skew, 39 ps of setup, 20 ps of
wire). For hold, a station that is late by 25 ps needs the data held for
27 ps, and the partition holds its outputs 50 ps, which also covers the clock
driver that a timing view of the partition would count into its arcs.

Whether the budgets hold in every place is checked by ``make
budget-contexts`` on the sign-off runs of both levels. For each copy and each
group of partition ports it gives the worst flat slack across the edge on
extracted parasitics of both levels (setup at SS, hold at FF, in both modes)
beside the worst slack that the partition's own sign-off leaves against its
budget for the same ports. It fails on any negative flat slack, and it
passed in both modes on runs 44 and 45
(runs/excerpts/budget_contexts_run44_45.txt):

.. list-table::
   :header-rows: 1

   * - Ports, mode ``func`` (ps)
     - Flat setup, SS, worst copy
     - Partition sign-off, SS
     - Flat hold, FF, worst copy
     - Partition sign-off, FF
   * - Inputs from the west stations
     - 655.7 (``u_host0``)
     - 650.1
     - 3.1 (``u_host3``)
     - 6.4
   * - Outputs to the east stations
     - 746.1 (``u_host2``)
     - 698.4
     - 6.0 (``u_host3``)
     - 12.0
   * - Walk inputs
     - 786.4 (``u_host0``)
     - 708.2
     - 3.5 (``u_host2``)
     - 14.4
   * - Walk outputs
     - 790.3 (``u_host1``)
     - 711.3
     - 6.5 (``u_host3``)
     - 15.7
   * - Invalidation output (``inv_done``)
     - 830.0 (``u_host1``)
     - 725.7
     - 31.0 (``u_host0``)
     - 35.6
   * - Scan inputs
     - 602.2 (``u_host0``)
     - 744.6
     - 71.0 (``u_host2``)
     - 20.1
   * - Scan outputs
     - 386.2 (``u_host3``)
     - 729.0
     - 71.0 (``u_host1``)
     - 28.0
   * - Reset input
     - 277.2 (``u_host3``)
     - 390.2
     - 32.1 (``u_host1``)
     - 54.1

Flat slack is positive for every group of every copy, so the one partition
netlist meets timing in all four places. The budgets themselves are not kept
everywhere. Where the worst copy's flat slack is below the partition's own
margin, the top uses more than its share of the budget for those ports. For
setup at SS that is 142.4 ps on the scan inputs at ``u_host0``, 342.8 ps on
the scan outputs at ``u_host3`` and 112.9 ps on the reset at ``u_host3``. For
hold at FF it is 3.4 ps on the west inputs at ``u_host3``, 5.9 ps on the
east outputs at ``u_host3``, 11.0 ps on the walk inputs at ``u_host2``,
9.2 ps on the walk outputs at ``u_host3``, 4.6 ps on the invalidation output
at ``u_host0`` and 22.1 ps on the reset at ``u_host1``. Mode ``shift`` gives
the same differences, with setup slack over 9 ns. The worst scan output is
``u_host3``'s, whose chains end at the instance's ``scan_out`` pins.

In runs 44 and 45 the partition clock pins were reached at 251.4 to 260.7 ps
at SS (mean of early and late) and 180.6 to 190.8 ps at FF, against the
200 ps the partition is built for. Since the partition's budgets count from
its own registers, an arrival away from 200 ps costs no budget as long as the
top's branches are balanced to the partitions' registers. It only moves the
insertion, and the limit of 600 ps bounds that. In runs 44 and 45 the
branches are balanced closely enough to meet the skew limit, with 21.1 ps to
spare at SS and 5.7 ps at FF (see Clock).

What the partition's timing model leaves out
--------------------------------------------

The top is built and signed off on Liberty views of the partition, one a
corner, written by OpenROAD's ``write_timing_model`` from the routed
partition with its extracted parasitics. The views stand in for the
partition's netlist at the top and are handed off with it. They leave out:

- Every path inside the partition. Sign-off of the top times the partition's
  pins only, and flat timing across both levels covers the rest.
- The clock latency of the partition's own tree as a separate figure. The
  arcs start at the partition's clock pin with no source latency and include
  the partition's tree, and the mean arrival at its registers from the clock
  pin is written beside the views for the top's tree to balance against
  (223.1 ps at SS and 148.6 ps at FF beside the views of run 44). Flat timing
  of runs 44 and 45 reads 237.3 to 241.8 ps at SS and 154.4 to 156.5 ps at FF
  for the same figure, depending on the copy (``make budget-contexts``).
- How the partition's own first stages respond to the edge at its clock pin.
  In run 37 a buffer right at ``u_host0/clk`` drove the pin with a sharper
  edge, and flat timing read the partition's first stages 23 ps faster at SS
  than the top's timing ECO had read them through the view
  (runs/24_chain.rst). The top now pads an early pin in front of the
  repeater that drives its run net, so that the pin keeps the run net's edge
  (see Clock).
- On-chip variation of the partition's own tree. A view carries one delay
  for each arc, so the early and late derates that flat timing applies to the
  launch and capture branches inside the partition are missing. Flat hold
  across the partitions' edges read 15.5 to 17.3 ps worse than the views at
  FF in runs 24 and 25, so the top's timing ECO repairs hold at those edges
  with 16 ps of extra margin.
- The drivers of the partition's ports. ``write_timing_model`` would count
  a driving cell into every arc (25 ps on this kit), so the views are written
  from the partition's constraints without ``set_driving_cell``, and the
  top's own station registers and buffers drive the pins instead.

``make budget-contexts`` also times the top alone on the views and compares
each partition pin with flat timing. Over the 1,764 pins that both time on
runs 44 and 45, the view's setup slack at SS less the flat one ran from
-30.2 ps (``u_host1/result_header[2]``) to +75.3 ps (``u_host1/scan_in[7]``),
and its hold slack at FF less the flat one from -4.6 ps
(``u_host0/scan_out[7]``) to +24.4 ps (``u_host1/result_header[2]``). A
positive figure means that the view is the more optimistic. At the two worst
hold pins of each copy, one input and one output, the view was 14.9 to
22.8 ps more optimistic than flat timing. That is more than the 16 ps that
the ECO allows for at all of them but ``u_host3/lookup_header[7]``, and flat
hold met all the same (+3.1 ps at worst across the partitions' edges).

Memory side
-----------

``walk_req_host`` names the local host whose memory holds the table, and the
read must go to that host, because two hosts may place tables at the same
address. Responses need no ready and may come in any order, one per cycle,
with the ``walk_rsp_id`` of their request. The instance has at most
4 x ``MISS_ENTRIES`` reads outstanding, 32 at the default of 8.

Software
--------

After a reset every bus is unbound and every header gets ``UNBOUND``.
Software writes a binding word for each bus, and invalidates the hosts
concerned after it changes a binding or a table entry. An invalidation
completes only once no header can use the old translation and no walk can
read through the old binding, and a completion is the point after which a
table page may be reused. The completion waits for headers that used the old
translation to reach the east port register, so the host side must not hold
``host_req_ready`` low while it waits for ``inv_cpl_valid``.

Hand-off views
--------------

The views of both levels are gathered from the layouts as signed off by
``make handoff HANDOFF_RUN="..."``, which writes them to ``build/handoff``
with a manifest. It builds no layout. Every input must already be there, from
``make signoff``, and a missing one stops it with a list of what is missing,
so a partial set is never written. The netlists and parasitics are the ones
that sign-off timed, taken from its run folders under ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``ptc_host/ptc_host.gds``
     - Partition layout
     - OpenROAD flow, final stage after the partition's timing ECO and clock
       trim (``mk/host.mk``)
   * - ``ptc_top/ptc_top.gds``
     - Top layout, with the partition's GDS merged into its four instances
     - OpenROAD flow, final stage after the top's timing and
       threshold-voltage ECOs (``mk/top.mk``)
   * - ``ptc_host/ptc_host.lef``
     - Partition abstract of the final partition, with its pins cut out of
       the obstructions
     - ``flow/scripts/top_abstract.tcl`` and ``host_lef_cutouts.py`` (``make
       top-final-views``)
   * - ``ptc_host/ptc_host_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Partition timing model at SS, TT and FF, each written in an OpenROAD
       session of its own corner, from constraints without a driving cell,
       written from the final partition
     - ``flow/scripts/top_abstract.tcl`` (``make top-final-views``)
   * - ``ptc_host/ptc_host.v``, ``ptc_top/ptc_top.v``
     - Netlists as signed off, without the cells that have no signal pins
     - ``signoff run``, ``layout/final.v``
   * - ``ptc_host/ptc_host_SS.spef``, ``_TT.spef``, ``_FF.spef`` and the same for ``ptc_top``
     - Parasitics of each corner, the top's with the partitions as macros
     - ``signoff run``, ``parasitics/``
   * - ``ptc_host/constraints/``, ``ptc_top/constraints/``
     - Committed constraints by mode (``func``, ``shift``) with the port
       budgets, as sign-off reads them
     - Committed
   * - ``ptc_host/sdc/ptc_host_MODE_CORNER.sdc``, ``ptc_top/sdc/ptc_top_MODE_CORNER.sdc``
     - The committed constraints of one mode, read on the final netlist and
       parasitics of one corner and written out resolved
     - ``tools/handoff_sdc.tcl``
   * - ``ptc_host/ptc_host_pin_order.txt``, ``ptc_top/ptc_top_pin_order.txt``
     - Pins by edge, in order, with bus ranges
     - ``tools/write_pins.tcl`` (``make handoff-pins``), committed as
       ``doc/ptc_host_pin_order.txt`` and ``doc/ptc_top_pin_order.txt``
   * - ``ptc_host/ptc_host_pins.txt``, ``ptc_top/ptc_top_pins.txt``
     - Every pin's direction, layer, edge and centre in um
     - ``tools/write_pins.tcl``
   * - ``MANIFEST``
     - Each file's sha1, what wrote it, where it was taken from and the run,
       with the commit and both levels' sign-off verdicts
     - ``make handoff`` (``mk/release.mk``)

On runs 44 and 45, ``make handoff-pins`` and ``make handoff`` both passed.
The manifest lists 36 files and records ``ptc_host`` PASS and ``ptc_top``
OPEN. It names the commit as 0b694b4-dirty, because the checkout held changes
that were committed after it ran, among them the first lines of the pin
orders, which ``make handoff-pins`` had just rewritten. The set is the one to
integrate with. It is not a release: the top is not signed off, and
``signoff run --release`` was not run on runs 44 and 45. The pin orders
written from runs 44 and 45 differ from those of release 1.0 (runs 40 and
41) only in their first line, which names the runs.

The committed constraints count the port budgets from the mean clock arrival
at the registers. They take it from the signoff command's Tcl
(``at_mean_arrival``), which picks the register nearest that mean as the
``-reference_pin`` of every input and output delay. A tool without that Tcl
should read the resolved files, which name the register. It is chosen for each
layout, mode and corner, and can differ between them, so there is one file for
each mode and corner, and the first lines of each name the register.

The pin orders are written from the final databases, and ``make handoff``
stops if the layout differs from the committed files. The partition's own
floorplan input (``flow/ptc_host/pin_order.txt``) gives the intended order,
but the layout departs from it in a few places, where a pin that a supply
strap keeps off its track lands just past its neighbour on the other layer
(M4 and M6 alternate). The hand-off order is the one in the layout.
