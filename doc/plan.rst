Greenshank-PTC design plan
==========================

Greenshank-PTC is the PASID translation cache and table walker of one instance
of a multi-host CXL switch. One instance serves four hosts. Device request
headers enter on the west edge, are steered by bus number to the partition of
their host, and leave on the east edge with their requester ID (RID) and PASID
remapped. The design is in ASAP7 at 850 MHz (1.176 ns).

The top level ``ptc_top`` holds the west port, the binding table, the
directory-entry cache, the walk-read arbiter, the invalidation controller, the
AHB-Lite registers and the east port. The hardened partition ``ptc_host`` is
placed four times as ``u_host0`` to ``u_host3``, and ``u_hostN`` serves local
host N. What is seen at the ports is in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - partition
     - ``ptc_host``
     - Port registers, stage control, instance of the units below
   * - partition
     - ``ptc_lookup``
     - Set hash, tag and data SRAMs, valid flops, compare and way select
   * - partition
     - ``ptc_miss_file``
     - Miss-status entries, key compare, merge, stale marking, retirement
   * - partition
     - ``ptc_park_buffer``
     - Pool of parked headers, one ordered list per entry and a wait list
   * - partition
     - ``ptc_walker``
     - Walk reads of both levels, results, fill requests
   * - partition
     - ``ptc_remap``
     - Header rewrite, permission check, replay insertion, output register
   * - top
     - ``ptc_top``
     - Integration, reset synchronizer and distribution, scan chain order
   * - top
     - ``ptc_ingress``
     - West port and hold queue, binding SRAM, binding valid and host
       flops, credits, slot grants, west stations
   * - top
     - ``ptc_egress``
     - East stations, merge, egress buffer, east port
   * - top
     - ``ptc_walk_arbiter``
     - Per-host request queues, walk-read channel, response return
   * - top
     - ``ptc_dir_cache``
     - Directory-entry cache: two ways, 512 valid flops, generation, read
       table
   * - top
     - ``ptc_invalidate``
     - Invalidation sequencing and completion
   * - top
     - ``ptc_ahb_regs``
     - AHB-Lite registers, binding access, counters

Wrappers: ``ptc_sram_256x32``, ``ptc_sram_256x64`` and ``ptc_sram_256x34`` hold
the macros ``fakeram7_256x32``, ``fakeram_256x64`` and ``fakeram7_256x34``, and
``ptc_reset_sync`` holds the reset synchronizer. Clock gates are inserted by
synthesis as ``ICGx1_ASAP7_75t_R`` cells with their test enable on ``scan_en``.

Parameters
----------

``MISS_ENTRIES`` (default 8, allowed 8 to 24) is the number of miss-status
entries of a partition, and so the number of walks outstanding per host. The
park pool holds ``PARK_SLOTS`` = max(2 x ``MISS_ENTRIES``, ``MISS_ENTRIES`` + 12)
headers, so that 12 are free for the credit loop (below). The egress buffer holds 16
headers. ``ptc_top`` instantiates ``ptc_host`` with no parameter override.

Pipeline
--------

Edges are counted from the west port register. One slot enters the stream at
each edge. A slot is empty, holds a header for one partition, or is a gap that
the ingress has granted to one requester.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - 0
     - top
     - West port register (header accepted, or released from the hold queue)
   * - 1
     - top
     - Binding SRAM read and valid flop, header delay register
   * - 2
     - top
     - West station beside each partition's input pins
   * - 3
     - partition
     - Input port register; the set index is hashed after it
   * - 4
     - partition
     - Tag and data SRAM access (read, or write for a fill)
   * - 5
     - partition
     - Read data and valid bits registered
   * - 6
     - partition
     - Tag compare, way select, miss-status compare and decision
   * - 7
     - partition
     - Header rewrite, output port register
   * - 8
     - top
     - East station beside each partition's output pins
   * - 9
     - top
     - Merge into the east port register, or into the egress buffer behind it

Nothing between edge 0 and the egress buffer ever stalls. The binding SRAM
output feeds the west stations directly, and every other SRAM output is
registered before any logic.

Entry and SRAM formats
----------------------

The set index of a key is ``PASID[7:0] ^ RID[7:0] ^ RID[15:8]``. The tag is
``{RID, PASID[19:8]}`` (28 bits), so the tag and the index give back the key.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word
   * - Tag, one a way (256x32)
     - 27:0 tag; 31:28 written 0
   * - Data, one a way (256x64)
     - 3:0 permissions (read, write, execute, privileged); 23:4 PASID;
       39:24 RID; 55:40 domain ID; 63:56 written 0
   * - Binding (256x34)
     - 1:0 host; 3:2 mode; 28:4 directory base; 33:29 written 0
   * - Directory-entry cache, one a way (256x64)
     - 34:0 tag ``{host, address[43:11]}``; 63:35 leaf base (address 43:15)

The directory-entry cache fills a present level-1 entry into the lowest
invalid way of its set, else into the way that its round-robin bit names, and
is indexed by ``address[10:3] ^ address[18:11]`` of
the level-1 entry, which is ``PASID[19:12] ^ RID[7:0]``. Valid bits of every
cache are flops and are cleared by reset. Binding valid bits are 256 flops.

A level-1 read that misses in the directory-entry cache holds a place in the
cache's read table until its response comes back, and the place keeps the
read's address and the cache generation that it was issued under. The table
has one place for every host and entry (``HOSTS`` x ``MISS_ENTRIES``, 32 at
the default), indexed by host and entry number. A walk has at most one read
outstanding, so its place is always free when it issues its level-1 read, and
a lookup that misses never waits for a place.

Partition ports
---------------

E is log2(``MISS_ENTRIES``), 3 at the default of 8. Every partition port is
registered inside the partition, and every top net to
a partition pin starts or ends at a station register beside the pin. Ports on
the lookup path have no ready. Inputs are on the west edge and outputs, walk
and invalidation pins on the east edge; clock, reset and scan are on the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Clock; synchronous reset, active low, from the top's distribution
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan; ``scan_out`` is 0 until chains are stitched
   * - ``lookup_valid``
     - in
     - A slot for this partition
   * - ``lookup_kind[2:0]``
     - in
     - 0 header, 1 fill gap, 2 replay gap, 3 relookup gap,
       4 invalidate the whole partition, 5 invalidate one key
   * - ``lookup_header[127:0]``
     - in
     - Header (kind 0); key in bits 35:0 (kind 5)
   * - ``lookup_mode[1:0]``
     - in
     - Binding mode of a header: 0 translate, 1 pass, 2 block, 3 unbound
   * - ``lookup_dir_base[24:0]``
     - in
     - Directory base of the header's bus
   * - ``result_valid``
     - out
     - A header leaves the partition
   * - ``result_header[127:0]``, ``result_domain[15:0]``, ``result_status[2:0]``
     - out
     - Its rewritten header, domain ID and outcome code
   * - ``gap_req_valid``, ``gap_req_kind[1:0]``
     - out
     - Ask the ingress for one gap: 1 fill, 2 replay, 3 relookup
   * - ``walk_req_valid``, ``walk_req_level``, ``walk_req_entry[E-1:0]``,
       ``walk_req_addr[43:3]``
     - out
     - A table read: level 0 directory, 1 leaf; entry number; address
   * - ``walk_credit``
     - in
     - One slot freed in the top's request queue of this host
   * - ``walk_rsp_valid``, ``walk_rsp_level``, ``walk_rsp_entry[E-1:0]``,
       ``walk_rsp_error``, ``walk_rsp_data[63:0]``
     - in
     - A table entry returned for an entry of this partition
   * - ``drain_req``
     - out
     - Held while an entry is released and has not retired; the ingress then
       accepts no header
   * - ``inv_done``
     - out
     - One pulse per invalidation slot, once its clear is written, no stale
       entry remains and no old header is left in the wait list
   * - ``count_hit``, ``count_walk``
     - out
     - One pulse per header that left translated from a hit, and per walk
       started

Payload outputs (``result_header``, ``result_domain``, ``result_status``,
``gap_req_kind``, ``walk_req_level``, ``walk_req_entry`` and
``walk_req_addr``) hold the value of their last transfer while their valid is
low, and are undefined after reset until the first one. The top's request
queue holds four reads of each host, so the partition starts with four walk
credits. Entries that want a read at the same edge issue in round-robin order
of entry number, starting after the entry that issued last (entry 0 first
after reset). An entry wants its level-1 read from edge 7 of the slot that
allocated it, and its leaf read from the second edge after the edge that
samples a present level-1 entry on ``walk_rsp_*``.

Credits and gaps
----------------

Every header needs a park slot in the partition of its host and a place in
the egress buffer, and the ingress counts both as credits. The egress credit
is taken on the edge that accepts the header. The park credit is taken one
cycle later, while the header is in the west port register. Its host is read
there from a copy of each binding's host in flops (``bus_host``, two bits per
bus number, 0 while the bus is unbound), which is written on the edge that
grants a binding write, so the copy and the binding SRAM always give a header
the same host. Each host has one registered bit that says whether it has a
park credit, and the header's bus selects it. This select works on the
registered header because the 530 ps input budget of ``dev_req_*`` leaves no
time for it behind the port.

A header whose host has no park credit is diverted from the west port
register into a hold queue of two headers, and its slot goes on empty. Its
egress credit comes back at edge 9 as an empty slot's. A header is also
diverted while the queue is not empty, so held headers keep their order.
``dev_req_ready`` falls from the edge after the diversion, which means that at
most the header accepted meanwhile follows the first one into the queue,
whatever its host.

The head of the queue goes back into the west port register in a cycle where
all of the following hold:

- the host that its binding gives in that cycle has a park credit;
- the egress buffer has a place;
- no gap is granted;
- the three empty slots after an invalidation are over;
- no partition holds ``drain_req``.

It takes both credits on that edge, from the host that its binding gives
then, and the port opens again once the queue is empty. Gaps keep their
priority over a held header, since replays are how the full partition frees
its slots. Binding accesses are granted while headers are held, as at any
other time, so a pool that waits on slow memory does not hold up the AHB-Lite
bus. A held header takes the host that its bus has when it leaves the queue,
so a binding write in the meantime can change it.

The other hosts keep one hit a cycle while the host whose pool is full sends
no header. When that host keeps sending headers, each one closes the port
until its host has a credit again. Every host then falls to the rate at which
the full host gets its park credits back.

The park credit comes back when the header leaves its partition, which is
seen as ``result_valid`` at the east station. Every header leaves its
partition exactly once, directly or after parking. The credit loop is 9
cycles. A header loaded into the west port register at edge 0 takes its credit
at edge 1, the east station registers its ``result_valid`` at edge 8, and the count
and the host's credit bit take it back at edge 9, in time for the header
loaded then. A host that has fewer than 9 free park slots therefore cannot
take a header every cycle. ``PARK_SLOTS`` leaves 12 free even when every entry
holds one parked miss.

Egress credits count the places of the 16-entry egress buffer. One is taken
for every slot that will bring a header to edge 9: an accepted header, a
header released from the hold queue, a replay gap and a relookup gap. The
ingress sends one bit beside each slot to edge 9. A credit comes back when a
header leaves the east port, or when its slot reaches edge 9 empty, because
the header parked or was diverted to the hold queue.

Fills, replays, relookups, binding accesses and invalidations use gaps.
A partition asks for one gap a pulse on ``gap_req_*``; the ingress counts the
requests of each partition and kind, and the binding and invalidation
requests, and grants one gap a cycle in round-robin order, ahead of headers.
While any request is pending ``dev_req_ready`` is low.

A partition holds ``drain_req`` from the edge where an entry is released
until that entry retires, and the ingress accepts no header while any
partition holds it. The headers already in flight still arrive and may park
behind the entry, but no new ones follow them, so the entry's replay gaps come
back to back and it retires. Without this a steady stream of one key, with a
header arriving between each pair of replays, would keep its entry live for
ever, at half rate, and would go on returning a not-present result after
software had made the entry present.

Lookup and decision
-------------------

At edge 6 a translate-mode header (or a relookup) knows whether it hit, in
which way, and which live miss-status entries hold its key. The decision is
the first that applies:

1. The wait list is empty, or this is its head on a relookup, and the key
   matches a current (not stale) live entry E: it parks at the tail of E's
   list, hit or miss.
2. It hit, its key matches no current live entry, and no header of its key
   is in the wait list or joining it from a slot just ahead: it leaves at
   edge 7 with the cached translation.
3. It missed, the wait list is empty or this is its head on a relookup, and an
   entry is free: it allocates that entry and parks behind it. If a stale
   entry holds the same key, the new entry records it and releases nothing
   until that entry has retired. An old header (see Invalidation) instead
   stays at the head while a stale entry holds its key, and the entry that it
   allocates is stale from the start.
4. Otherwise a new header joins the tail of the wait list, and a relookup
   stays at its head until an entry frees or, for an old header, until the
   stale entry of its key retires.

The waiting-key compare of rule 2 keeps a hit from passing a waiting header of
its own key, which could otherwise happen once the entry that the waiting
header would have parked behind has retired. The full 36-bit key of a new
header is compared with every slot of the wait list after edge 4, and the
result is registered at edge 5. At edge 6 it is corrected for the two slots
just ahead, whose headers may join the wait list after that compare. A
relookup of the head is never held back by it, since the head would match
itself. Hits of other keys leave at edge 7, whatever their set.

While the wait list is not empty, a header that would park behind an entry
joins the wait list instead. Only a waiting header can then move into an
entry's list, and only from the head, so headers of one key keep their order
however they were split between an entry and the wait list.

Headers in pass-through, block or unbound mode leave at edge 7 without a
lookup. The way for a fill is chosen at allocation: the lowest way that is
invalid in the valid bits that the miss read and is not reserved, else the
partition's round-robin pointer, which then advances. A way is reserved while a
current live entry of the same set has chosen it and its fill has not passed
edge 6 (an entry whose walk ended in a fault reserves nothing). Without the
reservation, two misses of one set that are walking at the same time would
both choose the same invalid way, and the second fill would evict the first
key although the set had room.

An entry walks level 1 (through the directory-entry cache) and then level 2.
When its result is known it is released, unless it waits for a stale entry of
its key, and its parked headers leave in order through replay gaps, each
rewritten and checked against the result at edge 7. A present leaf of an
entry that is not stale when it is released also asks for a fill gap. The
fill writes tag and data at edge 4 and sets the valid bit.
An entry retires when it is released, its list is empty and its fill gap, if
any, has passed edge 6. Every request that read the SRAMs before the fill has
then passed the miss-status compare, so no key is walked twice at once or
written into two ways.

The partition asks for a relookup gap for the head of the wait list whenever
the list is not empty and no relookup is in flight, except after a relookup
that ended at rule 4: the next one then waits until an entry retires. The
relookup reads the SRAMs again at edges 4 and 5 and takes the decision above.

Invalidation
------------

``ptc_invalidate`` accepts one invalidation at a time and registers the
acceptance before the ingress sees it, since ``inv_req_valid`` arrives at the
east edge and ``dev_req_ready`` leaves at the west. A header can therefore
still be accepted on the edge after the invalidation. From the second edge on
the ingress accepts no header until the invalidation slot has entered the
stream, so every later header is behind the slot. In the cycle after
acceptance it clears all 512 valid bits of the directory-entry cache and
flips its one-bit generation; a level-1 read that was issued under the old
generation is not written into that cache when it returns. A one-bit
generation wraps after two invalidations, so the completion also waits until
no level-1 read issued under the old generation is outstanding; otherwise a
read held across two invalidations would match again and be cached. It then asks the
ingress for an invalidation slot. The slot enters the stream in order with the
headers and is followed by three empty slots, so that no header, fill or
relookup touches the SRAMs or valid bits of the set until the clear is
written.

At edge 6 of the slot, each targeted partition clears the valid bits that the
scope covers (all of them, or the way whose tag matches the key) and marks
every live entry that the scope covers as stale. A stale entry still serves
the headers parked behind it, which arrived before the invalidation, but its
fill is dropped.

The partition also marks as old the headers of its wait list that the scope
covers: every waiting header for scopes 0 and 1, and the waiting headers of
the key for scope 2. A waiting header keeps the directory base that its bus
had when it was accepted, and software may since have changed that binding
and reused the old tables. An old header may still join a current entry of
its key, or hit. If it has to walk, the entry that it allocates is stale from
the start. That entry serves the old header alone, no later header joins it,
and its result is not filled into the remap cache. While a stale entry holds
its key, an old header waits at the head of the wait list until that entry
retires. The partition pulses ``inv_done`` once the clear is written, no stale
entry is live and no old header is left in the wait list. After the
completion, therefore, no walk reads the tables through a directory base that
a header held before the invalidation, and a header accepted after the
completion walks with the binding that it read at acceptance.

The done pulses pass the east stations beside the results, so once every
targeted partition has pulsed, the last header served by a stale entry is in
the east port register or in the egress queue behind it. When every targeted
partition has pulsed and no level-1 read of the old generation is
outstanding, ``ptc_invalidate`` takes the number of headers then in the
egress queue and waits until that many have been loaded into the east port
register, and then sends the completion. The count is taken once, so steady
traffic delays a completion by at most one queue of 15 headers, and with the
queue empty the wait adds no cycle. ``inv_cpl_valid`` may thus rise while the
east port register still holds one of those headers, and a host side that
holds ``host_req_ready`` low holds the completion back.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, at 1.176 ns in ``func`` and 10 ns in ``shift``.
Uncertainty is 35 ps for setup and 8 ps for hold. ``rst_n`` is synchronized
by two flops in ``ptc_reset_sync`` and then passes two more registers to
every partition and to the top's own logic, so all of them leave reset at one
edge. Control registers (valid bits, states, counters, credits and list
pointers) have a synchronous reset. Payload registers have none, because a
payload is only read under a valid bit that is reset. Station registers that
copy a partition's valid pin have none either: they take the value of the
partition's reset port register from the first edge of reset, and reset lasts
four edges. The AHB-Lite response logic takes the synchronized reset as an
input and answers ERROR while it is asserted.

The partition clock pin is at the middle of the south edge. The partition is
built for a clock arrival of 200 ps at that pin, with its own insertion at most
300 ps to every flop and macro clock pin, so the total stays under 600 ps.

Floorplan
---------

A partition is about 343 by 55 um. Its eight SRAMs stand in one row along
the north edge, tag and data of one way side by side with their pin edges
facing a shared channel, over a logic band of 12 um, with logic at both ends.
The row's bottom edge is on the 48 nm M4 track pitch, 30 nm below flush, so
that the SRAMs' M4 pins lie on their tracks; off the tracks, the router found
no way into some of them. The pin channels hold no rows, so the cells that
serve the SRAM pins stand in the band below.
The top is about 440 by 294 um, with the four partitions stacked at R0 in one
column, ``u_host0`` at the north, channels of at most 12 um between them,
and the west and east strips beside them. Partitions route to M6 and the top
to M7; M8 and M9 carry power. Over each partition the top draws vertical M7
straps across the partition's horizontal M6 supply pins.

Sizes and margins
-----------------

The partition is sized for 54% utilization of its core, with the clock tree
and the hold buffers counted. Runs 26 and 30 measured 5,722 um2 of cells and
43 um2 of taps, and the eight SRAMs take 4,213 um2 (four of 16.72 by 42 um and
four of 8.36 by 42 um), so the core needs 9,978 / 0.54 = 18,478 um2. The core
is 200 rows (54.0 um) tall, because the SRAM row of 42 um and the logic band
of 12 um below it fill that height, so the extra area can only go into width.
Rounded up to whole sites the core is 342.198 um (6,337 sites) wide, and with
one row of margin all round the die is 342.738 by 54.54 um (18,693 um2). The
configuration derives the width from these figures, reading the SRAM area
from their LEFs. The measured areas leave out the storage listed at the end
of Cell counts, which no run has measured yet.

The earlier core of 315.0 um was sized from the trial placement of run 10,
before the scan flops, the clock tree and the hold buffers took their share
(58.7% in run 25). The 27.2 um that the width grows go to the two ends of the
partition, because the SRAM row stays at the middle at 148.3 um (four ways of
tag, 12 um channel and data). Each end gains 13.6 um of full-height logic and
is now about 97 um wide. That is where most of the logic stands. In the
placement of run 32 the lookup fills the west end, by the request pins, the
miss file stands under the SRAM row, and the walker, the remap and most of the
park pool fill the east end, by the walk and result pins. The park pool is the
largest unit (14,233 of the 34,005 placed instances, taps included) and the one that outgrew its
estimate most. The channels between
tag and data stay at 12 um. They carry the SRAM pins' M4 wires and hold no
cells, so a wider channel would only lengthen every SRAM data bit's wire, and
12 um routed clean from run 10 on. The band under the row also stays 12 um,
and it carries the east-west wires between the two ends on M2 to M6. The pin
spans are unchanged (52 um on the west and east edges, 40 um at the middle of
the south edge), because the height is unchanged, and every port still meets a
register beside its pin.

The top's width is the partition's 342.7 um plus the west strip of 25.9 um,
which holds the west stations and the binding SRAM, and the east strip of
71.8 um, which holds the east stations and the two directory-entry cache
SRAMs. At an east strip of 54 um (run 18) its cells stood at up to 83% in
places and the router did not finish there. That makes the top 440.4 um wide,
and at 1.5 times as wide as tall it is 293.6 um tall. Four partitions of
54.54 um and three channels of 10.8 um take 250.6 um. The other 43.2 um go to
the south strip (23.8 um, for the AHB-Lite, clock, reset and scan pins and
the AHB-Lite registers) and the north strip (19.4 um), as whole multiples of
the 1.08 um step, so that both hold full rows of the top's own logic. The top
is 440.4 by 293.8 um (129,379 um2). The channels stay at 10.8 um, since they
hold only the reset stations and the clock branches, and the specification
allows up to 12 um.

The clock trunk stands in the west strip and its four leaves sit in the
channel below each partition (the south strip for ``u_host3``), 65.3 um
apart, so the trunk spans about 196 um from the south strip to the channel
below ``u_host0``. Each leaf drives a run of about 177 um east to its
partition's clock pin, 6 um west of the partition plus half its width, with
one repeater halfway, against about 164 um on the earlier outline. On run 33
these runs brought the clock to the partition pins at 257 to 277 ps at SS,
over the 200 ps budget below, so the trunk has to be rebuilt for the wider
partition (runs/22_outline.rst).

Clock latency is shared as follows. The partition is built for an arrival of
200 ps at its clock pin and at most 300 ps of its own insertion, so no clock
pin is more than 500 ps from the source and 100 ps stay in hand against the
600 ps limit. The 100 ps skew limit is shared as 20 ps between the four
partition clock pins, 50 ps inside a partition and 30 ps for the top's own
branches.

The partition's leaves are evened out with delay buffers on placement
estimates, which leaves a few gated groups late once routed. After its
timing ECO, the cells that clock only a late group take a faster flavour in
place (``make host-clock``), so no wire changes. On run 44 that took the
partition's latest sink from 393.1 to 356.5 ps after its clock pin at SS.

Every partition port meets a station register of the top beside its pin, so
one budget serves every port in all four contexts. Times count from the mean
clock arrival at the partition's registers. A station is clocked within 25 ps
of that mean (10 ps between partition pins and 15 ps on the top's branches).
An input arrives late after 25 ps of skew, 67 ps of clock-to-output at the
slow corner and about 30 ps of wire and buffer, 125 ps in all; the budget is
200 ps. It arrives early after 30 ps of clock-to-output at the fast corner,
which is the minimum budget. An output must arrive 85 ps before the station
(25 ps of skew, 39 ps of setup, 20 ps of wire); the budget is 200 ps. For hold,
a station that is late by 25 ps needs the data held for 27 ps, and the
partition holds its outputs 50 ps, which also covers the clock driver that a
timing view of the partition counts into its arcs.

The top's grid has vertical M7 straps 0.544 um wide at a 10.8 um pitch, which
cross every partition's horizontal M6 supply straps, and M8 and M9 straps
1.6 um wide at a 10.8 um pitch above them. Each rail is fed at bumps on every
fourth of its M9 straps (43.2 um apart) and on its easternmost one, 50 um
apart along the strap, the two rails staggered by half those pitches. At a
21.6 um pitch the M8 and M9 mesh took most of the top's drop. On the
440.4 by 293.8 um top that gives eleven columns of bumps for each rail, six
rows of VDD bumps (26 to 276 um from the south edge) and five of VSS (51 to
251 um), 66 and 55 bumps. The partition's own drop is measured with its M6
straps fed only at the 320 (VDD) and 310 (VSS) vias where the top's M7
straps cross them, since the wider partition lies under more of them.

Cell counts
~~~~~~~~~~~

The requirements estimate 24,000 cells for a partition and 14,000 for the top's
own logic. The estimate was split by unit for 16 miss-status entries and a park
pool of twice that many headers (the Plan column of the sizing record, Sizing
of the miss-status file). ``MISS_ENTRIES`` is now 8, the bottom of its range,
and the partition is still well over the estimate, so we take the measured
count as the planned size instead of cutting logic. Cells are counted as
``make area-vt`` counts them. Taps, fill, decap and SRAMs are left out, and at
the top the partitions are blocks. ``tools/cell_counts.tcl`` reads a database
and splits its cells by unit, using the instance path that every synthesized
cell keeps, and by what the flow added. Scan adds no cell of its own, because
each flop is swapped for its scan twin under the same name and the chains need
no lockup latch.

.. list-table:: Partition cells by unit (run 32, ``MISS_ENTRIES`` 8)
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized
     - Routed
     - Routed area (um2)
   * - Park pool (``u_park_buffer``)
     - 8,500
     - 15,055
     - 13,855
     - 2,209.5
   * - Lookup (``u_lookup``)
     - 5,000
     - 8,601
     - 7,737
     - 1,089.9
   * - Miss file (``u_miss_file``)
     - 4,000
     - 1,886
     - 1,809
     - 300.7
   * - Walker (``u_walker``)
     - 1,500
     - 4,028
     - 3,640
     - 506.7
   * - Remap (``u_remap``)
     - 3,500
     - 1,030
     - 984
     - 172.6
   * - Port and stage registers (``ptc_host`` itself)
     - 1,500
     - 2,067
     - 1,951
     - 310.0
   * - Scan
     - 0
     - 0
     - 0
     - 0
   * - Clock tree
     - 0
     - 0
     - 1,493
     - 323.0
   * - Hold buffers
     - 0
     - 0
     - 6,242
     - 455.0
   * - Repair and port buffers
     - 0
     - 0
     - 2,816
     - 306.2
   * - Cells
     - 24,000
     - 32,667
     - 40,527
     - 5,673.7
   * - Taps (not counted)
     -
     -
     - 1,496
     - 43.6

Run 32 is on the 342.8 um outline and went through the timing ECO, which added
42 hold buffers and 3 port buffers to the 40,482 cells of the routed database.
Runs 26 and 30, on the 315.5 um outline, had 41,133 cells after their ECO. They
were not counted by unit, since their databases are no longer on this machine.

Four units are over their estimate. The park pool holds 20 headers at 8
entries, not 16, because ``PARK_SLOTS`` keeps 12 slots free for the credit
loop. Each slot takes 153 flops (a 128-bit header and a 25-bit directory base),
and the multiplexers that read a leaving header and the head of the wait list
out of any slot grow with the slots too. At 16 entries (32 slots) run 01
synthesized the pool to 27,031 cells, about 12,000 more for 12 more slots and 8
more lists, so a slot costs about 1,000 cells. The estimate of 8,500 for 32
slots allowed about 265 cells a slot, and it came before the wait list was
added to the pool. The lookup keeps its 1,024 valid bits (four ways of 256
sets) in flops, with a write decode and a 256-to-1 read select for each way, so
1,384 of its 8,601 cells are flops. The walker keeps each entry's walk result
until the entry retires. It grows by about 510 cells an entry (8,104 cells at
16 entries in run 01), which the estimate of 1,500 did not allow for. The
partition's own logic holds the slot registers of edges 3 to 5 (the first is
the input port register), each with a 128-bit header and a 25-bit directory
base, and the 64-bit walk response register, 561 flops in all. The miss file is
within its estimate once the estimate is halved for 8 entries (3,910 cells at
16 entries in run 01). The remap stage only selects between the stage-6 header
and a parked one, checks the access bits and replaces two fields, so it is well
under its estimate. Every ASAP7 flop with a scan twin gives only QN and brings
an inverter, and the partition has 6,705 flops and 4,610 inverters after
synthesis.

From synthesis to the routed database the units lose 2,691 cells. Placement
removes all 2,720 buffers that synthesis put in the units, the floorplan
removes 14 unused cells, and each tied pin gets its own tie cell (43 more).
Repair then inserts 2,816 buffers of its own: 1,922 during placement, 440 for
slew and long wires, 441 at the ports and 13 in timing repair. The clock tree
adds 1,493 cells: 502 copies of the 93 clock gates, 772 delay buffers that even
out the leaves, 152 tree buffers, 8 SRAM clock buffers, 57 dummy loads and 2
repair buffers on clock nets. Hold repair adds 6,242 buffers, 8.0% of the cell
area. Scan adds area but no cells. The swap to scan flops takes the flops from
1,955 um2 after synthesis to 2,441 um2 in the floorplan.

The top's own logic synthesizes to 26,728 cells, as it did in run 31, and
run 33 routed it to 36,199 cells after its timing and threshold-voltage ECOs
(runs 27 and 31 had 35,933), of which 6,585 are hold buffers. The egress
buffer, the walk arbiter and the directory-entry cache are two to four times
their estimates, and they hold 2,999, 1,484 and 1,643 flops.

.. list-table:: Top cells by unit (run 33)
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized
     - Routed, after the ECOs
     - Routed area (um2)
   * - West port and binding table (``u_ingress``)
     - 2,200
     - 4,649
     - 4,360
     - 721.5
   * - East port and egress buffer (``u_egress``)
     - 5,000
     - 8,601
     - 7,893
     - 1,531.6
   * - Walk arbiter (``u_walk_arbiter``)
     - 1,400
     - 5,183
     - 4,825
     - 827.4
   * - Directory-entry cache (``u_dir_cache``)
     - 2,000
     - 6,089
     - 5,648
     - 997.7
   * - Invalidation (``u_invalidate``)
     - 800
     - 144
     - 143
     - 27.9
   * - AHB-Lite registers (``u_ahb_regs``)
     - 2,200
     - 2,007
     - 1,673
     - 250.3
   * - Reset synchronizer and ``ptc_top`` itself
     - 400
     - 55
     - 57
     - 12.3
   * - Clock tree
     - 0
     - 0
     - 1,356
     - 250.7
   * - Hold buffers
     - 0
     - 0
     - 6,585
     - 480.0
   * - Repair and port buffers
     - 0
     - 0
     - 3,659
     - 450.8
   * - Cells
     - 14,000
     - 26,728
     - 36,199
     - 5,550.4
   * - Taps (not counted)
     -
     -
     - 7,084
     - 206.6

The four partitions and the top come to 4 x 40,527 + 36,199 = 198,307 routed
cells in runs 32 and 33, against about 110,000 in the requirements. No logic
was cut or added for the count.

The RTL of these runs lacks storage that the current RTL holds, and no run
has counted it yet. At the top, the ingress keeps a copy of each binding's
host (256 x 2 flops), a hold queue of two headers with a copy of its head
(three 128-bit registers), and the read table of
the directory-entry cache has ``HOSTS`` x ``MISS_ENTRIES`` places (32 at the
default, against 16 in these runs). In the partition, a 36-bit key compare
against every slot of the wait list takes the place of 16 counters, and a
waiting header can be marked old.

RTL freeze
----------

The RTL was frozen at commit 53cb798. The partition's RTL is the one that run
10 was built from, and the top's differs from the one before it only in its
assertions, which synthesis does not read. From freeze on, a change to
``rtl/`` needs a reason from a report, a review or a failing test, and runs/
records the change with its reason.
