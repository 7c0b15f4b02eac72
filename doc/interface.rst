Interface
=========

This is what an integrator and a testbench see of ``ptc_top``: its ports, the
formats that cross them, the registers and what happens when two requests meet
on one key or one resource. Every channel is synchronous to ``clk``. A transfer
happens on a rising edge where valid and ready are both high, and a source that
raises valid holds it and its data stable until that edge. Channels without a
ready signal transfer on every edge where valid is high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - south
     - Fabric clock, 1.176 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - south
     - Asynchronous reset, active low; synchronized inside
   * - ``dev_req_valid``
     - in
     - west
     - A device request header is offered
   * - ``dev_req_ready``
     - out
     - west
     - The header is accepted on this edge
   * - ``dev_req_header[127:0]``
     - in
     - west
     - Request header, format below
   * - ``host_req_valid``
     - out
     - east
     - A remapped header is offered to the host side
   * - ``host_req_ready``
     - in
     - east
     - The host side takes it on this edge
   * - ``host_req_header[127:0]``
     - out
     - east
     - The header, with requester ID and PASID replaced when translated
   * - ``host_req_host[1:0]``
     - out
     - east
     - Local host (partition) that handled the header
   * - ``host_req_domain[15:0]``
     - out
     - east
     - Domain ID of the translation, 0 when not translated
   * - ``host_req_status[2:0]``
     - out
     - east
     - Outcome code, table below
   * - ``walk_req_valid``
     - out
     - east
     - A table read is requested
   * - ``walk_req_ready``
     - in
     - east
     - The memory side takes it on this edge
   * - ``walk_req_addr[63:0]``
     - out
     - east
     - Byte address of an 8-byte table entry; bits 63:44 and 2:0 are 0
   * - ``walk_req_host[1:0]``
     - out
     - east
     - Host whose memory holds the table
   * - ``walk_req_id[6:0]``
     - out
     - east
     - Tag returned with the response; its encoding is internal, and its
       width is 4 + log2(``MISS_ENTRIES``) bits, 7 at the default of 8
   * - ``walk_rsp_valid``
     - in
     - east
     - A read response; there is no ready, and one can come every cycle
   * - ``walk_rsp_data[127:0]``
     - in
     - east
     - The 16 aligned bytes that hold the entry, lower address in bits 63:0
   * - ``walk_rsp_id[6:0]``
     - in
     - east
     - ``walk_req_id`` of the request answered
   * - ``walk_rsp_error``
     - in
     - east
     - The read failed; the data is ignored
   * - ``inv_req_valid``
     - in
     - east
     - An invalidation is requested
   * - ``inv_req_ready``
     - out
     - east
     - The invalidation is accepted on this edge
   * - ``inv_req_scope[1:0]``
     - in
     - east
     - 0 all hosts, 1 one host, 2 one key of one host, 3 taken as 0
   * - ``inv_req_host[1:0]``
     - in
     - east
     - Host for scopes 1 and 2
   * - ``inv_req_rid[15:0]``
     - in
     - east
     - Requester ID of the key, scope 2
   * - ``inv_req_pasid[19:0]``
     - in
     - east
     - PASID of the key, scope 2
   * - ``inv_cpl_valid``
     - out
     - east
     - The accepted invalidation is complete
   * - ``inv_cpl_ready``
     - in
     - east
     - The completion is taken on this edge
   * - ``ahb_hsel``
     - in
     - south
     - AHB-Lite HSEL
   * - ``ahb_haddr[11:0]``
     - in
     - south
     - HADDR, byte address inside the register block
   * - ``ahb_htrans[1:0]``
     - in
     - south
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - south
     - HWRITE
   * - ``ahb_hsize[2:0]``
     - in
     - south
     - HSIZE; only 32-bit transfers (2) are accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - south
     - HWDATA
   * - ``ahb_hready``
     - in
     - south
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - south
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - south
     - HRESP, 1 for ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - south
     - HRDATA
   * - ``scan_en``
     - in
     - south
     - Scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in[7:0]``
     - in
     - south
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - Scan chain outputs

Header
------

Requests enter and leave as 128-bit headers. Only the low 40 bits are read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Requester ID (RID): bus 15:8, device 7:3, function 2:0
   * - 35:16
     - PASID
   * - 36
     - Read access
   * - 37
     - Write access
   * - 38
     - Execute access
   * - 39
     - Privileged access
   * - 127:40
     - Rest of the header, carried unchanged

The key of a request is its RID and PASID. A translated header leaves with bits
15:0 and 35:16 replaced by the remapped RID and PASID of its leaf entry. Every
other outcome leaves the header unchanged.

.. list-table:: Outcome codes on ``host_req_status``
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``TRANSLATED``
     - Remapped; ``host_req_domain`` is the leaf's domain ID
   * - 1
     - ``PASS``
     - The bus is bound in pass-through mode; header unchanged
   * - 2
     - ``UNBOUND``
     - The bus has no valid binding; ``host_req_host`` is 0
   * - 3
     - ``BLOCKED``
     - The bus is bound in block mode
   * - 4
     - ``NOT_PRESENT``
     - The directory or leaf entry is not present
   * - 5
     - ``PERMISSION``
     - The leaf does not allow an access that the header asks for
   * - 6
     - ``READ_ERROR``
     - A table read for this key returned ``walk_rsp_error``

Codes 1 to 6 leave ``host_req_domain`` at 0. Code 7 is never sent.

Tables in host memory
---------------------

The binding of bus B gives a directory base D (address bits 43:19). The PASID
table is a two-level radix tree of 8-byte little-endian entries.

.. list-table::
   :header-rows: 1

   * - Level
     - Entry address
     - Entry bits
   * - 1 (directory)
     - ``{D, RID[7:0], PASID[19:12], 3'b000}``
     - 0 present; 43:15 leaf table base L (address bits 43:15); others ignored
   * - 2 (leaf)
     - ``{L, PASID[11:0], 3'b000}``
     - 0 present; 1 read, 2 write, 3 execute, 4 privileged allowed;
       31:12 remapped PASID; 47:32 remapped RID; 63:48 domain ID; 11:5 ignored

A walk reads level 1 and then level 2. A response with ``walk_rsp_error`` set
ends the walk with ``READ_ERROR``. An entry with bit 0 clear ends it with
``NOT_PRESENT``. Neither is ever cached, so the next request of that key, once
the parked ones have left, walks again. A present leaf is checked against each
request on its own: a request whose access bits ask for anything that the
leaf does not allow gets ``PERMISSION``. A header with none of bits 39:36 set
asks for nothing and cannot fault on permissions.

Each walk has at most one read outstanding, so the instance has at most
4 x ``MISS_ENTRIES`` reads outstanding. The reads of one host never wait for
the responses of another. While ``walk_req_ready`` is high, each host can
have ``MISS_ENTRIES`` reads outstanding however long the other hosts take to
answer. Responses may come in any order and after any delay. A response whose
``walk_rsp_id`` has no outstanding read is ignored, and so is any response
while the instance is in reset.

Level-1 entries that are present are kept in the directory-entry cache, which
is shared by the four hosts and tagged by host and entry address. A level-1
read that hits there never reaches ``walk_req_*``. Leaf entries that are
present are kept in the remap cache of the host. Nothing that is not present
is kept.

Binding table
-------------

Each bus number has one binding. After reset every binding is invalid, and a
header of an unbound bus leaves with ``UNBOUND``. A binding whose valid bit is
0 reads as 0.

.. list-table:: Binding word, at ``0x400 + 4 x bus``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 2:1
     - Local host
   * - 4:3
     - Mode: 0 translate, 1 pass-through, 2 block, 3 taken as block
   * - 6:5
     - Reserved, read as 0
   * - 31:7
     - Directory base D, address bits 43:19

Registers
---------

The register block is an AHB-Lite subordinate on ``clk``. Only word transfers
(``ahb_hsize`` = 2) to word-aligned addresses are accepted. Any other size, an
unaligned address, or any selected transfer while the block is in reset gets
the two-cycle ERROR response. Addresses that the table does not name read 0.
A write to one of them, or to ``PARAMS``, is ignored and responds OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``PARAMS``
     - R
     - 4:0 ``MISS_ENTRIES``, 13:8 park slots per host, 31:16 0
   * - 0x010 + 4h
     - ``HIT_COUNT[h]``
     - RW
     - Headers of host h that left translated from a cache hit; 32 bits,
       wraps
   * - 0x020 + 4h
     - ``WALK_COUNT[h]``
     - RW
     - Walks started by host h; 32 bits, wraps
   * - 0x400 + 4b
     - ``BINDING[b]``
     - RW
     - Binding of bus b, format above

A write of a counter sets it to the written value. A counter that is written
and incremented in one cycle takes the written value. Binding reads and writes
share the binding SRAM with the header stream. They always have at least one
wait state (HREADYOUT low) and then wait until the ingress gives them a slot.
A binding write counts as done, for the order rules below, on the edge where
HREADYOUT rises.

Flow of a request
-----------------

A header that is accepted at the west port is looked up in the binding table
and sent to the partition of its host (``UNBOUND`` headers go with host 0).
Translate-mode headers look up the remap cache of that host. A hit leaves with
the cached translation. A miss starts a walk, and the header waits in the park
buffer of the host until the walk ends. Headers that arrive while a walk of
their key is in progress wait behind it, hit or miss, and leave in arrival
order with its result.

With ``host_req_ready`` held high and no earlier header waiting in the
egress buffer, a hit that meets no walk of its key is loaded into the east
port register nine cycles after the edge that loaded it into the west port register. The instance takes
one header a cycle as long as the hits meet no walk. The west port lowers
``dev_req_ready`` for a cycle whenever it needs a slot for other work: a table
fill, a parked header leaving, a waiting header looked up again, a binding
access, or an invalidation, which takes four slots. It also stays low while
the headers parked behind a finished walk leave, from the second edge after an
invalidation is accepted until that invalidation has entered the stream, and
while headers wait in its hold queue (see More misses than free walks).

The latency of a header is counted from the edge that loads it into the west
port register to the edge that loads it into the east port register, which is
the edge before the one where ``host_req_ready`` can take it. The west port
register takes every header on the edge that accepts it. A header whose host
has no free park slot moves from there to the hold queue, and the header
accepted right behind it waits there too, whatever its host. A held header is
loaded into the west port register again when it leaves the queue, and its nine
cycles count from that edge, so its time from acceptance is longer by its wait.
Hits that meet no walk, and headers in pass-through, block or unbound mode,
take exactly nine cycles when ``host_req_ready`` is high and no earlier header
waits in the egress buffer. After a stall of the host side, later headers also
wait for the backlog ahead of them.

Order and outcome where requests meet
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two headers of one key
     - They leave in arrival order, whatever their outcomes.
   * - Headers of different keys
     - Order is free. A hit can pass an earlier miss, also within one host.
   * - Headers of one key around a fill
     - A key is walked at most once at a time and written into at most one
       way. Headers that arrive while its walk is in progress, or up to the
       end of the fill, take that walk's result and keep their order, except
       a header held in the wait list whose lookup comes after the walk's
       headers have left: it is looked up again like a new header.
   * - A walk that ends not present or with a read error
     - Every header waiting behind it gets that outcome. A header of the
       same key that arrives after the last of them has left starts a new
       walk.
   * - More misses than free walks
     - A miss that finds no free entry waits in the park buffer, in order
       with every later miss of its host, and is looked up again when an
       entry frees. A later hit of that host waits with them only if a
       header of its own key is waiting, and is then looked up again in its
       turn. Every other hit, of any host, keeps flowing. Once a host has no
       free park slot, its next header goes from the west port register to a
       hold queue of two places, and ``dev_req_ready`` is low from the
       following edge until the queue is empty. The header accepted in between
       follows it into the queue, whatever its host. Held headers enter the
       stream in order, each once the host of its binding has a free slot. A
       host therefore has at most its park slots (``PARAMS`` bits 13:8) plus
       two headers accepted and not yet out of its partition, 22 at the
       default. The other hosts keep one hit a cycle only while the full host
       sends no header. When it keeps sending, each of its headers closes the
       port until its host has a free slot again, so every host falls to the
       rate at which headers leave the full host's partition.
   * - A binding write against headers of that bus
     - Headers accepted before the write completes may use either binding.
       A header held at the west port takes the binding that its bus has when
       it leaves the hold queue. Order between headers that used different
       bindings is free. The remap cache is keyed by RID and PASID alone, so
       until the invalidation that follows, a header may still take a
       translation that was cached under the old binding. Software invalidates
       the bus's hosts after it changes a binding, and once that invalidation
       completes, no table is read through the old binding.
   * - An invalidation against headers
     - Headers accepted before the invalidation, on the same edge or on the
       next edge, may use the old translation. Headers accepted later use
       only tables read after the invalidation.
       ``inv_cpl_valid`` rises only after every header that used the old
       translation has been loaded into the east port register, so that at
       most the one held there is still to be taken. It also waits until
       every walk that the invalidation covers has returned, every level-1
       read of any host that was issued before the acceptance has returned,
       and every covered header that was waiting for an entry when the
       invalidation reached its partition has left the wait list. Reads of other hosts count because the directory-entry
       cache is shared and its generation is one bit. The covered walks do
       not fill the remap cache, and no level-1 read issued before the
       acceptance is written into the directory-entry cache. Since the
       completion waits for headers in the egress buffer, a host side that
       holds ``host_req_ready`` low holds the completion back.
   * - An invalidation against a header waiting for an entry
     - A header in the wait list, a miss waiting for a free entry or a hit
       held back with it, is looked up again when its turn comes. If an
       invalidation passed in the meantime, or its way was given to another
       key, the lookup misses, so the header may walk and may get any
       outcome that the tables give then, even if it hit when it was
       accepted.
   * - A walk that starts after an invalidation for an earlier header
     - A covered header that was waiting for an entry may walk after the
       invalidation. The walk reads the tables through the directory base
       that the header's binding had when the header was accepted. Its
       result goes to that header alone and is not cached, and the
       completion waits for it.
   * - Two invalidations
     - One at a time: ``inv_req_ready`` stays low from acceptance until the
       completion has been taken.
   * - An invalidation against walks of other keys of its host
     - Scopes 0 and 1 cover every key of the host. Scope 2 covers one key.
       Walks of other keys go on and their leaves are cached, but the
       completion still waits for their level-1 reads issued before the
       acceptance. Every invalidation, of any scope, empties the whole
       directory-entry cache.
   * - Walk responses against each other
     - Independent; any order is accepted.
   * - AHB-Lite during reset
     - A selected transfer gets the two-cycle ERROR response and has no
       effect. The first transfer after reset ends is served normally.
   * - A walk response after reset
     - Ignored, since no read is outstanding. The memory side is reset with
       the instance.

Reset
-----

``rst_n`` is asynchronous and active low. It is synchronized before it acts, so
it takes effect at the first rising edge of ``clk`` at which it is low; a
transfer on that edge is lost with everything else inside the instance. From
the next cycle while ``rst_n`` is low, and for a few cycles after it rises,
``dev_req_ready``, ``inv_req_ready``, ``host_req_valid``, ``walk_req_valid``
and ``inv_cpl_valid`` are 0, walk responses are ignored and AHB-Lite transfers
get ERROR. ``rst_n`` is synchronized by two flops and then passes two more
registers, so the logic leaves reset at one edge, the fourth rising edge of
``clk`` after ``rst_n`` rises. ``dev_req_ready`` and ``inv_req_ready`` rise at
the fifth, and an AHB-Lite transfer whose address phase ends at the fifth edge
or later is served normally; one that ends earlier gets ERROR. Every port may
be used in the first cycle that it allows. A reset clears every binding, every
cache entry, every walk and every parked header, and the counters. Headers that
were inside the instance are lost.

At power-up, registers hold no defined value until reset has reached them.
The valid and ready outputs above are 0 from the first rising edge with
``rst_n`` low, but ``ahb_hreadyout`` is defined only from the second and
``ahb_hresp`` from the third, so the AHB-Lite master must be held in its own
reset for at least three edges of a power-up reset. A reset of a running
instance has no such gap.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and the eight chains shift from
``scan_in[i]`` to ``scan_out[i]`` on every rising edge of ``clk``. Each chain
runs through the top and then ``u_host0`` to ``u_host3``. The reset
synchronizer is not on a chain.
