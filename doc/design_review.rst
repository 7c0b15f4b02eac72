Design review
=============

The plan was reviewed against the requirements before design work began, and
again later, by working concrete cases through it. Each row is a fault that
held for the plan, with the change made and the test or run that covers it.
Runs are named as in the testbench (``test=NAME``); a row whose cover has not
run yet says so. Rows M1 and M2 came from the protocol models. Rows D1 to D5
are faults of release 1.0 against the interface, and rows F1 to F4 came from
the review of their mends. The bench tests of rows D1 to D5 have no run on
record yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request that reads the SRAMs just before a fill misses after its
       entry has retired, walks the key again and fills it into a second
       way, while a later hit of the key leaves ahead of it.
     - serious
     - Every request, hit or miss, compares its key with the live entries
       and parks behind a match. An entry lives until its list is empty and
       its fill slot has passed the compare stage.
     - ``test=fill``; RTL assertion that no set holds two valid ways
       with one tag; pipeline model
   * - R2
     - The completion of a key invalidation goes out while the clear still
       waits for a lookup slot, and a request one cycle later hits the old
       translation.
     - serious
     - The invalidation travels in the stream with three empty slots behind
       it. The completion waits for every targeted partition's clear and for
       its stale entries to drain to the east port register.
     - ``test=invalidate``; message model
   * - R3
     - Two fills and a replay take SRAM slots while a hit is in flight, which
       pushes the hit past ten cycles.
     - serious
     - No stage from the west port register to the egress buffer stalls.
       Fills, replays, relookups, binding accesses and invalidations use gaps
       that the ingress makes.
     - ``test=workload`` (``hit_latency_max_cycles``); ``test=mixed``
   * - R4
     - A burst on one uncached key fills its two park slots, stalls the
       ingress for all hosts, and a full file deadlocks against its own fill.
     - serious
     - One shared pool per partition, a wait list for misses that find no
       free entry, and admission against park and egress credits only.
     - ``test=pressure``; both models (deadlock)
   * - R5
     - After reset a header for an unwritten bus reads an arbitrary binding
       from the SRAM and goes to an arbitrary host untranslated.
     - serious
     - 256 binding valid flops, cleared by reset; an unbound bus leaves with
       ``UNBOUND``.
     - ``test=reset``; gate-level runs of ``test=reset`` (seeds 10 and 11)
       on the synthesized and final netlists from three random initial
       states and from all ones (sign-off's gatesim, 24 of 24 at both
       levels, runs 40 and 41)
   * - R6
     - Under east backpressure an SRAM read stage has to hold its output,
       which the macro cannot do.
     - serious
     - As R3; the egress buffer absorbs every header in flight, by egress
       credits.
     - ``test=backpressure``; RTL assertion that the egress buffer never
       overflows
   * - R7
     - An AHB-Lite write while the block is in reset completes OKAY and is
       lost.
     - serious
     - A selected transfer in reset gets the two-cycle ERROR response.
     - ``test=reset``
   * - R8
     - A bus is rebound in mid-traffic, and a request of one key leaves
       before an older one of the same key that used the old binding.
     - minor
     - Order is free across a change of the request's binding. Software
       invalidates after rebinding.
     - ``test=rebind``, with both orders accepted by the model
   * - R9
     - The partition cannot reach 54% utilization in the first outline
       (290 by 54 um).
     - serious
     - The outline is sized from the flop count, about 315 by 54 um, and
       fixed at RTL freeze from the measured area.
     - Trial placement in runs/; CI floorplan check
   * - R10
     - Horizontal partition straps and horizontal top straps meet at no via
       for three of the four partitions.
     - serious
     - The top draws vertical M7 straps across each partition's M6 supply
       pins.
     - Top grid check on the placed layout (runs/06_grid_trial.rst): both
       supplies in one piece through all four partitions. IR in the
       sign-off runs: partition run 25 VDD 0.61% and VSS 0.61%; top runs 24 and 27 VDD 5.50%
       and VSS 6.27% at the one node where the command draws each
       partition's current, and VDD 0.96% and VSS 1.30% with that current
       spread along the partition's straps (``make top-ir-spread``)
   * - R11
     - ``MISS_ENTRIES`` tuned to 24,000 cells at synthesis places at about
       28,500.
     - minor
     - Cells are counted at synthesis and again after placement and
       repair; the parameter is set from the placed count.
     - Trial placement counts in runs/
   * - R12
     - A top clock trunk on M7 alone reaches the four partitions with 18 to
       26 ps of imbalance that does not track between corners.
     - minor
     - A balanced tree in the west strip with one branch point per channel
       and equal runs to the partition clock pins.
     - Clock arrival report at both corners (``make clock-report``, runs 26
       and 27): the four partition clock pins lie within 9.5 ps of each
       other, but skew over both levels is 130.8 ps at SS and 101.7 ps at
       FF on run 27: the tree step balanced the top's branches on placement
       estimates, and routed they arrive some 40 ps before the partitions'
       registers (runs/19_top_eco.rst). The threshold-voltage ECO
       (``make top-swap``, runs 29 and 31) made 82 of the top's clock
       buffers RVT for it: on run 31 the clock report on sign-off's
       parasitics reads 84.3 ps at SS and 91.2 ps at FF (met), and the
       top's registers arrive at 470.4 ps on average at SS against the
       partitions' 459.9 ps (runs/20_top_swap.rst, runs/21_rebuild.rst).
       Open again on the frozen outlines: on runs 32 and 33 the partition
       clock pins lie within 18.6 ps of each other, but the runs to them
       are longer, the pins see the clock at 257 to 277 ps at SS against
       200 ps, and skew over both levels reads 204.8 ps at SS and 157.7 ps
       at FF (runs/22_outline.rst). On runs 35 and 36, with the tree step's
       wire estimate taken from run 33's extraction and the SRAMs hung on
       the register trees, insertion is 592.9 ps and skew over both levels
       119.5 ps at SS and 111.3 ps at FF, but routed the pins came 33.2 ps
       apart, since the runs to ``u_host2`` and ``u_host3`` extract slower
       than the step estimated them (runs/23_chain.rst). On runs 35 and
       37 the timing ECO balanced the pins and branches on the routed wires:
       skew over both levels 105.1 ps at SS and 104.3 ps at FF, pins 18.5
       ps apart at SS but 26.9 ps at FF, since a buffer right at a pin
       sharpens the edge into the partition, whose own first stages then
       speed up where its timing view does not show it
       (runs/24_chain.rst). On runs 35 and 38 the ECO pads an early pin
       ahead of the repeater that drives its run net, so the pin keeps its
       edge, and pads the top's registers into a window taken from the
       partition's sinks read as the clock report reads them: the pins lie
       within 8.2 ps at SS and 11.8 ps at FF, skew over both levels is
       97.4 ps at SS and 96.7 ps at FF and insertion 592.6 ps (met, with
       2.6 ps and 7.4 ps to spare; runs/25_chain.rst). On runs 40 and 41,
       built by ``make signoff`` from a clean checkout, the pins lie within
       4.1 ps at SS and 5.2 ps at FF, skew over both levels is 95.8 ps at SS
       and 98.3 ps at FF, and insertion 559.7 ps at SS and 401.8 ps at FF
       (met; runs/26_release.rst). Closed on runs 40 and 41. Open again on
       runs 42 and 43 of the mended RTL: the partition's own sinks spread
       over 112.5 ps at SS, its stage-5 registers behind one clock gate
       lying about 85 ps after its median behind a delay buffer of its
       clock balancing, so no arrival of the top's registers meets the limit
       (runs/27_mend.rst, signoff/pending).
   * - S1
     - A walk started after an invalidation hits a directory entry that the
       directory-entry cache has not cleared yet, and caches a stale
       translation in the new epoch.
     - serious
     - The directory-entry cache clears all its valid flops and flips its
       generation before the invalidation enters the stream. A level-1 read
       of an older generation is never written into it.
     - ``test=invalidate`` (directory change case); ``test=backpressure``
       (a level-1 read held across two invalidations); message model
   * - S2
     - A hit meets a live entry of an older epoch for its key, and either
       passes that entry's parked requests or fills the key into a second
       way.
     - serious
     - Invalidations mark the live entries that they cover as stale, instead
       of flipping a per-host epoch. A covered key is cleared, so a hit after
       the invalidation needs a fill by a current entry of that key, which
       lives as long as the stale one and takes the hit by rule 1.
     - Pipeline model; ``test=invalidate``
   * - S3
     - The walk-read request does not say which host's memory to read, so two
       hosts with tables at one address can be given each other's entries.
     - serious
     - ``walk_req_host[1:0]`` added, stable with the address.
     - ``test=fill``: four hosts with different tables at the same addresses
   * - S4
     - A steady stream of one key keeps its entry live forever, halving its
       rate and in effect caching a not-present result.
     - serious
     - Gap requests are granted ahead of headers, so parked headers drain in
       consecutive gaps and the entry retires.
     - ``test=fill``: single-key streams starting with a miss and with a
       not-present entry; ``test=rebind``
   * - S5
     - Miss-entry credits taken for every header are too few for the credit
       loop; with many live walks, hits of every host slow down.
     - serious
     - Only park credits are taken. A miss with no free entry waits in the
       pool. The pool holds at least ``MISS_ENTRIES`` + 12 headers.
     - ``test=pressure`` (``busy_hit_throughput_pct``)
   * - S6
     - The top's IR-drop run leaves out the current of the four partitions.
     - serious
     - The top's run loads each partition copy with that partition's own
       sign-off power (40.2 mW in run 30, 39.6 mW in run 32), which is the
       sign-off's default for a hardened block, so no ``ptc_host`` figure
       needs to be given in the configuration. What stays open is where
       that current is drawn: at one node at each partition's centre.
     - Top sign-off of run 33 on the frozen outline: VSS 3.35%, VDD 4.77%
       against 2%, at that node (runs 24, 27 and 31 on the earlier outline:
       6.27% and 5.50%). ``make top-ir-spread`` (each partition's current
       drawn along its straps) on runs 24 and 31: VDD 0.96%, VSS 1.30%;
       on runs 32 and 33: VDD 0.96%, VSS 1.21%. Top sign-off of run 36,
       tried again: VSS 3.37%, VDD 4.80% at the same nodes, and
       ``make top-ir-spread`` VDD 0.97%, VSS 1.22%; runs 37 and 38
       (signoff 1.6d) read the same. Top sign-off of run 41, from a clean
       checkout: VDD 4.79% at ``u_host1`` and VSS 3.37% at ``u_host3``, at
       the same nodes, open in the run of record and failed at the release
       bars; ``make top-ir-spread`` on run 41: VDD 0.97% (6.76 mV), VSS
       1.22% (8.53 mV). On runs 40 and 41 this is the top's only open
       sign-off item.
       Open, as a fault of the command's model (signoff/pending).
   * - M1
     - Found by the message model: a hit passes a waiting header of its own
       key once the entry that the waiting header would have joined has
       retired.
     - serious
     - A new hit whose full key matches a header in the wait list joins the
       wait list behind it.
     - Message model; ``test=pressure``
   * - M2
     - Found by the message model: the one-bit directory-cache generation
       wraps after two invalidations, and a level-1 read held across both is
       cached and used after the second completes.
     - serious
     - The completion waits until no level-1 read of the old generation is
       outstanding.
     - Message model; ``test=backpressure``
   * - D1
     - Two hosts whose memories hold their level-1 reads fill the 16 places
       of the directory-entry cache's read table, and the lookups of every
       host stop until those reads return.
     - serious
     - The read table has a place for every host and entry, indexed by
       both, so a level-1 miss never waits for a place.
     - ``test=l1_reads``
   * - D2
     - A header waits in the wait list while software moves its bus to a new
       directory base and invalidates the host. After the completion the
       header walks through the old base, whose page software may already
       have reused.
     - serious
     - An invalidation marks the waiting headers that it covers as old. An
       old header walks only in an entry that is stale from the start, and
       the partition reports the invalidation done once no old header waits.
     - ``test=wait_rebind``
   * - D3
     - The waiting-key filter counts waiting headers in 16 buckets of set
       index bits 3:0. Hits of other keys in a bucket wait behind its misses,
       and the counts outlive the misses, so back-to-back hits are accepted
       at well under one a cycle after the misses have left.
     - serious
     - The filter compares the full 36-bit key with every slot of the wait
       list, so a hit waits only behind a header of its own key.
     - ``test=filter``
   * - D4
     - With the east side stopped and hits of a key in the egress buffer, an
       invalidation of that key completes while hits remapped with the old
       leaf are still behind the east port register.
     - serious
     - The completion also waits until the headers that were in the egress
       queue, when every targeted partition had pulsed, have been loaded into
       the east port register.
     - ``test=inv_egress``
   * - D5
     - A header is accepted only while every partition has a park credit, so
       one host whose pool is full of misses closes the west port to every
       host.
     - serious
     - The park credit is taken from the header's own host, and a header
       whose host has none waits at the west port (rows F1 and F2).
     - ``test=park_hosts``
   * - F1
     - With the host known on the accepting edge, the select of the bus's
       host and the credit count compare run from the ``dev_req_*`` pins
       behind their 530 ps input budget. A trial of the ingress alone (RVT at
       SS, ideal clock) timed -440 ps.
     - serious
     - The credit select runs in the west port register on the registered
       header, and a header whose host has no credit goes from there to a
       hold queue of two places. The same trial reads -5.4 ps worst.
     - The top's sign-off timing of run 43: setup at SS still misses on
       these paths, from the hold queue's read pointer through the head's
       host select to the park counts, by -56.1 ps after the timing ECO and
       by -12.0 ps after the threshold-voltage ECO (runs/27_mend.rst).
       Open (signoff/pending).
   * - F2
     - Binding accesses are blocked while a header is held, so the AHB-Lite
       bus can stall without bound while the full host's memory holds its
       reads.
     - minor
     - Binding accesses are granted while headers are held. A released
       header takes the host that its binding gives at release.
     - ``test=rebind`` and ``test=wait_rebind``. Neither yet makes a binding
       access while a header is held.
   * - F3
     - While one host's pool is full, the other hosts keep one hit a cycle
       only as long as that host sends no header. With its headers
       interleaved, every host falls to the rate at which that host gets its
       park credits back, about one header in ten cycles in the case worked.
     - minor
     - None. The condition is stated in the interface (Order and outcome
       where requests meet) and the plan (Credits and gaps).
     - Bench test of the other hosts while one host's pool is full
   * - F4
     - A hit that is held at the west port takes longer than ten cycles from
       its acceptance to the east port register.
     - minor
     - None in the RTL. The requirements count from the west port register,
       and the interface (Flow of a request) counts a held header from the
       edge that loads it there again on release.
     - The bench's latency check, which counts a held header from its
       reload into the west port register, read at the ports: exactly for
       the last header of the hold queue, and within its window for the
       first of two (README, Known weaknesses).
