Protocol model check
====================

The merge, park, replay and invalidation protocol of a host partition is
checked in two Murphi models before its RTL is written. The messages model
treats every slot of the lookup stream, every walk read and every gap grant as
one message handled at once, in any order that the plan allows. The pipeline
model steps the partition's lookup pipeline (edges 3 to 7) one clock edge at a
time with all of its tables. Both are in ``model/murphi`` and are run by
``model/murphi/run.sh`` (``make model``), which builds them with rumur, compiles
the verifiers with ``-O2 -mcx16``, runs each on two threads into
``build/model/`` and fails when a model reports an error or runs past five
minutes.

Both models check the same properties:

* ownership: no two current (not stale) miss-status entries hold one key, and no
  two valid ways of a set hold one key;
* data: every header leaves with a table value that the invalidations allow,
  that is, no older than the table at the acceptance of the last invalidation
  that covered its key and was accepted before it, nor than the table at the
  acceptance of the last completed invalidation of its key;
* order: headers of one key leave in arrival order;
* messages: a fill, replay, relookup or invalidation slot, or a walk response,
  that reaches a state not expecting it is an error, and so is a park pool
  overflow.

Messages model
--------------

``ptc_messages.m`` holds one host partition with two keys in one set of two
ways, two miss-status entries, a park pool of three headers shared by the entry
lists and the wait list, and a stream of two slots between the west port and the
decision. Walk reads and responses take any latency and return in any order. The
directory-entry cache holds the directory entry of both keys with its one-bit
generation. Invalidations of one key or of the whole host follow each other
without limit, and software writes once, either the directory entry or the
leaf of one key. A leaf
written not present is never cached and completes its headers with
``NOT_PRESENT``.

The west port takes a park credit for every header and gives it back when the
header leaves, so the model also checks that a header that must park always
finds a slot, which is the design review's case of a full pool and a full
miss-status file. Release, retirement and the relookup request take effect in
the step that enables them, as the RTL does in the same cycle.

The model leaves out the egress buffer and its credits, read errors (they take
the same path as ``NOT_PRESENT``), level-1 entries that are not present, other
hosts, binding writes, and headers in pass-through, block or unbound mode.

Pipeline model
--------------

``ptc_pipeline.m`` fires one rule per clock edge. Its state is the slots at
edges 3, 4 and 5, the valid bits, tags and data of one set of two ways, the
round-robin pointer, two miss-status entries, a park pool of three headers with
the entry lists and the wait list, the relookup state and the ingress's pending
gap requests. The inputs of an edge are the slot that the ingress sends, one walk
response and an invalidation with a table write of its scope.

An edge works as the plan describes:

#. the slot at edge 4 registers its read data and the valid bits as they stand
   before the edge (edge 5);
#. the slot at edge 5 takes its decision (edge 6) and leaves or parks; the
   header then goes to the output register unchanged (edge 7), so the checks are
   made at the decision;
#. a fill gap at edge 3 writes tag and data and sets its valid bit (edge 4),
   unless its entry was already stale before the edge;
#. walk responses, retirements, releases and gap requests follow.

The ingress sends gaps ahead of headers and an invalidation slot followed by
three empty slots. Nothing stalls. Headers already accepted keep arriving at
edge 3 for three cycles after a gap request or an invalidation is raised, and
after that only gaps arrive until every request has been granted. Gaps may come
in any order and any cycle after that, which allows more than the round-robin
arbiter does.

The model leaves out walk faults (a fault leaves with its headers just as a
translation does), the egress side, which is taken as always ready, and the
cycles of the credit loop: a park credit comes back in the cycle its header
leaves, which lets in more headers than the hardware does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - ``ptc_messages``
     - 2 keys, 2 ways, 2 entries, 3 park slots, 2 stream slots
     - 18,997,372
     - 52,731,912
     - 249 s
     - no error
   * - ``ptc_pipeline``
     - 2 keys, 2 ways, 2 entries, 3 park slots
     - 3,370,276
     - 6,963,760
     - 167 s
     - no error

These figures are from one run of ``run.sh`` on a shared machine with other
jobs running. The messages model is the closer of the two to the five-minute
limit.

The pipeline model was also run with fewer empty slots after an invalidation.
With one empty slot (or none) it fails with an old translation in 10 s: a fill
gap of an entry allocated before the invalidation enters two slots behind it,
writes its way at edge 4 in the same cycle that the invalidation clears the
valid bits and marks the entry stale at edge 6, so the stale bit comes a cycle
too late to drop the fill, and a header after the completion hits the old
translation. With two empty slots the model passes (3,395,174 states, 179 s),
so the plan's three slots leave one slot of margin.

Faults found
------------

Two faults were found in the protocol as the plan states it. Both models now
carry the fixes below, and the plan has to take them.

**A hit passes a waiting header of its own key.** Rule 2 of the decision lets a
hit leave when no current entry holds its key, even while an older header of
that key sits in the wait list. The messages model found it with four park
slots (3,458,957 states, 21 s to the error):

#. Header A (key K0) misses and allocates entry 1. Header B (key K1) misses and
   allocates entry 2.
#. An invalidation of K1 marks entry 2 stale.
#. Entry 1's walk returns. Its fill writes K0 into way 0 and A leaves in a
   replay gap. Entry 1 stays live until its fill gap has passed edge 6.
#. Header C (K1) misses. Entry 2 is stale and no entry is free, so C joins the
   wait list.
#. Header D (K0) hits way 0 and matches live entry 1. The wait list is not
   empty, so D joins it behind C.
#. Entry 1 retires.
#. Header E (K0) hits, matches no live entry and leaves at edge 7, ahead of D.

In the full partition the wait list fills when every one of the
``MISS_ENTRIES`` entries is busy. The testbench case holds all walk responses
with one more miss waiting, then returns the walk of key K0 and sends D (K0)
so that it decides before K0's fill gap passes edge 6, and E (K0) after it. D
must leave before E.

The fix adds a condition to rule 2: the hit leaves only if no header of its key
is in the wait list, and otherwise falls to rule 4 and joins the wait list.
Both models compare the full key, and so does the RTL.

**The one-bit generation lets an old directory read into the cache.** An
invalidation of one key (or one host) does not wait for walks of other keys.
A level-1 read issued before it can therefore still be outstanding at the next
invalidation, which flips the generation back, so the read looks current when
it returns. With the first fix in place the messages model found this at four
park slots and three stream slots (30,818,892 states, 226 s to the error):

#. An invalidation of K0 flips the generation to 1 and completes.
#. Header A (K1) misses and allocates entry 1, which issues its level-1 read
   under generation 1. The memory returns the directory entry as it is then.
#. Software writes the directory entry and invalidates K0 again. The generation
   flips to 0, and the invalidation completes at once, since no entry of K0 is
   live and entry 1 is not covered.
#. Header C (K0), accepted after that invalidation, misses and allocates
   entry 2.
#. A third invalidation is accepted and flips the generation back to 1.
#. Entry 1's level-1 response arrives. Its generation matches, so the old
   directory entry is written into the directory-entry cache.
#. Entry 2's level-1 lookup hits the cache, and C leaves with a leaf found
   through the directory entry from before the second invalidation, which has
   completed.

The testbench case holds one walk's level-1 response across two invalidations of
another key and checks the translation of a header of a key that shares the
directory entry.

The fix makes an invalidation complete only when no level-1 read issued under
the old generation is outstanding. The directory-entry cache counts those
reads, and the interface states the rule under "An invalidation against
headers".

Decisions
---------

Where the plan leaves a cycle-level choice open, the models take the following,
and the RTL must do the same.

* An entry that a header parks behind at edge 6 does not retire in that cycle,
  and a fill gap at edge 6 counts as passed in its own cycle. A header directly
  behind the fill therefore hits and may leave, while every header ahead of it
  still parks.
* A retirement in the cycle of a relookup that ends at rule 4 counts as a
  retirement after it, so the next relookup is not blocked forever.
* A fill's write enable uses the stale bit as it stands before edge 4.
* The way for a fill is chosen from the valid bits that the miss registered at
  edge 5.
* A replay gap serves the lowest-numbered released entry that still has parked
  headers.

The west port is the one place where the RTL and the models take different
rules. In the RTL, headers accepted on the edge that accepts an invalidation
and on the next edge may still use the old translation, and ``dev_req_ready``
is low from the second edge until the invalidation slot has entered the
stream. The messages model takes the stricter rule: it accepts no header
between an invalidation and its slot, and checks every header accepted after
the invalidation against the tables at its acceptance. The pipeline model
starts at edge 3 and lets headers arrive ahead of the slot for three cycles
after the invalidation is raised, each checked against the tables of the last
invalidation slot ahead of it, so the headers that the RTL accepts on those
two edges fall within what it checks.

Not checked
-----------

The models do not follow the RTL where an invalidation meets waiting headers.
In the RTL the headers of the wait list that an invalidation covers are marked
old. An old header that walks takes an entry that is stale from the start, an
old header waits at the head of the wait list while a stale entry holds its
key, and the partition reports the invalidation done only once no old header is
left in the wait list. In both models a waiting header that misses on its
relookup allocates a current entry, whose result is filled and which later
headers can join, and the completion does not wait for waiting headers. The
models also leave out binding writes, the case that the marking guards
against. They have not been changed or run again for this, so the RTL's
handling of old headers is not model-checked. The completion's wait for the headers in
the egress queue is outside both models as well, since they leave out the
egress side.

The models check safety only. The liveness property (every header leaves and
every invalidation completes from every reachable state) was written, but
rumur's liveness pass did not finish within five minutes at these sizes and was
removed. The steady stream on one key is therefore not checked as liveness; the
plan's argument stands that a pending gap request holds ``dev_req_ready`` low,
so the stream stops while the entry's replays drain. The fixed messages model
did not finish at four park slots within the time limit, so the wait-list order
case is checked at three slots, where it cannot occur with two keys.
