fmr interface
=============

The far-memory address router (``fmr``) takes host requests on two lanes, maps each far address to a memory node,
sends one transport descriptor per copy to four transport engines and completes every request once its
acknowledgments are back. This document gives what is seen at the ports and in the configuration tables, with every
rule a reference model or a testbench needs. The top module is ``fmr`` with one parameter, ``RANGE_ENTRIES``
(16, allowed 16 to 32). All logic runs on ``clk`` (1.0 ns) in functional mode.

Ports
-----

Every stream is AXI4-Stream with ``_tvalid``, ``_tready`` and ``_tdata``. A transfer happens at a rising edge of
``clk`` at which tvalid and tready are both high. The block keeps an output's tvalid and tdata stable until the
transfer, and expects the same of the host and the transport engines. Every output comes from a register. The
tvalid and tready outputs pass one gate that masks them with the synchronized reset in functional mode.

====================================  ====  =====  ============================================================
port                                  dir   width  notes
====================================  ====  =====  ============================================================
``clk``                               in    1      core clock, 1.0 ns
``rst_n``                             in    1      core reset, active low, asynchronous, synchronized inside
``test_clk``                          in    1      test clock, 2.5 ns, asynchronous to ``clk``
``test_rst_n``                        in    1      resets the group clock generator only, active low, synchronous to ``test_clk``
``test_mode``                         in    1      1 selects the generated group clocks, 0 gives every group ``clk``
``scan_en``                           in    1      1 shifts the scan chains
``scan_in``                           in    16     chain inputs, stitched by the flow
``scan_out``                          out   16     chain outputs, stitched by the flow (0 before stitching)
``test_phase``                        out   2      phase counter of the group clock generator
``req0_tvalid``, ``req1_tvalid``      in    1      requests, lane 0 and lane 1
``req0_tready``, ``req1_tready``      out   1
``req0_tdata``, ``req1_tdata``        in    128    request format
``cpl0_tvalid``, ``cpl1_tvalid``      out   1      completions, lane 0 and lane 1
``cpl0_tready``, ``cpl1_tready``      in    1
``cpl0_tdata``, ``cpl1_tdata``        out   64     completion format
``egr0_tvalid`` to ``egr3_tvalid``    out   1      transport descriptor streams 0 to 3
``egr0_tready`` to ``egr3_tready``    in    1
``egr0_tdata`` to ``egr3_tdata``      out   128    descriptor format
``ack0_tvalid`` to ``ack3_tvalid``    in    1      ack streams 0 to 3
``ack0_tready`` to ``ack3_tready``    out   1      high whenever the core is out of reset
``ack0_tdata`` to ``ack3_tdata``      in    64     ack format
====================================  ====  =====  ============================================================

Formats
-------

Bit ranges are inclusive with bit 0 the least significant. Unused bits are driven 0 on outputs and ignored on inputs.

Request (``reqN_tdata``)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================================================================
bits     field
=======  ===================================================================
63:0     far address (byte address), or the write data of a configuration write
79:64    length in bytes, or the configuration address
83:80    opcode: 0 read, 1 write, 2 configuration write, 3 configuration read, 4 to 15 invalid
91:84    host tag
127:92   ignored
=======  ===================================================================

The page number is ``p = address[47:12]`` (4 KiB pages).

Transport descriptor (``egrN_tdata``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================================================================
bits     field
=======  ===================================================================
5:0      node (0 to 63)
45:6     region offset, byte offset in the node's memory (40 bits)
61:46    length, copied from the request
65:62    opcode: 0 read, 1 write
81:66    key, from the range descriptor
82       lane
89:83    tracker slot (0 to 127)
97:90    slot generation (8 bits)
99:98    replica index (0 to 2)
101:100  attempt, 0 for an allocation's first copies, advanced by one at each expiry
127:102  zero
=======  ===================================================================

Ack (``ackN_tdata``)
~~~~~~~~~~~~~~~~~~~~

=======  ===================================================================
bits     field
=======  ===================================================================
0        lane
7:1      tracker slot
15:8     slot generation
17:16    replica index
19:18    attempt
23:20    status: 0 success, any other value a remote error
63:24    ignored
=======  ===================================================================

Any ack stream may carry an ack for either lane. The engines answer on the stream that carried the copy, but the
block does not rely on it.

Completion (``cplN_tdata``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================================================================
bits     field
=======  ===================================================================
7:0      host tag
11:8     opcode, as received
15:12    status
63:16    read-back data of a configuration read (48 bits, zero-extended), 0 otherwise
=======  ===================================================================

======  ========================================================================
status  meaning
======  ========================================================================
0       success
1       range miss
2       address error
3       timeout
4       bad opcode
5       remote error
6       no healthy replica
======  ========================================================================

Request checks
--------------

Ingress checks every request in this order, and the first failing check sets the status.

1. The opcode is 4 or above, or a configuration opcode (2 or 3) arrives on lane 1. Status 4.
2. For reads and writes, any of address bits 63:48 is set, the length is 0, or ``address[11:0] + length > 4096``
   (the request crosses a page). Status 2.
3. The range match finds no range, or the range's replica count is 0. Status 1.
4. A read finds no healthy replica in its node group at steering. Status 6.

A request that fails a check sends no copy. It still takes a tracker slot and completes through the tracker like
any other request, so flow control is the same for every request. Its latency is not bounded. Configuration
packets are not checked beyond step 1 and take no tracker slot.

Range match and placement
-------------------------

The range table holds ``RANGE_ENTRIES`` boundaries ``b[i]`` (36-bit page numbers) with valid bits ``v[i]``.
Software keeps the valid entries sorted in ascending order and contiguous from index 0.

* Let ``m`` be the number of indices ``i`` with ``v[i] = 1`` and ``p >= b[i]``. With ``m = 0`` the request misses
  (status 1). Otherwise its range index is ``r = m - 1``.
* The range descriptor of ``r`` is two 46-bit words.

==================  ==============================================================
descriptor field    meaning
==================  ==============================================================
word0[35:0]         base page (software keeps it equal to ``b[r]``)
word0[39:36]        stripe shift ``s``, a stripe is ``2^s`` pages
word0[42:40]        stripe bits ``g``, the range has ``2^g`` stripes
word0[44:43]        replica count ``n`` (0 to 3), 0 marks a hole and misses
word0[45]           zero
word1[15:0]         key
word1[23:16]        node-group base
word1[45:24]        region base, in pages (22 bits)
==================  ==============================================================

* The stripe index is ``(p >> s) & (2^g - 1)``.
* The node-group address is ``(node-group base + stripe index) mod 256``.
* The node-group entry holds the node of replica 0 in bits 5:0, replica 1 in 11:6 and replica 2 in 17:12. Replicas
  0 to ``n - 1`` are used. The block does not check that they differ.
* The region offset is ``((region base << 12) + (address[47:0] - (base page << 12))) mod 2^40``.
* The key is ``word1[15:0]``.
* Node ``k`` is served by egress stream ``k[1:0]``.

Configuration
-------------

Configuration packets arrive on lane 0 with opcode 2 (write) or 3 (read). The configuration address is
``{table[15:12], index[11:0]}``. A write takes the data from request bits 63:0 and ignores the bits a table does not
hold. A read returns up to 48 bits, zero-extended, in completion bits 63:16. Every configuration packet completes on
``cpl0`` with status 0.

=====  ======================  ======================================================  ======  ===========
table  index                   contents                                                access  reset value
=====  ======================  ======================================================  ======  ===========
0      0 to RANGE_ENTRIES - 1  boundary in data[35:0], valid bit in data[36]           RW      valid 0
1      0 to 31                 descriptor word 0 (46 bits), both lanes' copies         RW      not reset
2      0 to 31                 descriptor word 1 (46 bits), both lanes' copies         RW      not reset
3      0 to 255                node-group entry (32 bits), both lanes' copies          RW      not reset
4      0 to 63                 node health in data[0], 1 is healthy                    RW      1
5      0                       epoch length ``E`` in cycles, data[15:0]                RW      256
6      0 to 63                 outstanding-read count of node ``i``, data[8:0]         RO      0
=====  ======================  ======================================================  ======  ===========

* A write to tables 1 to 3 updates both lanes' copies. A read returns lane 0's copy.
* A write to table 6 completes with status 0 and changes nothing.
* A table number above 6, or an index beyond a table's size, completes with status 0. A write there has no effect and
  a read returns 0.
* Software writes ``E`` between 128 and 768. The sweep runs with an epoch of 128 cycles for a smaller value and of
  768 cycles for a larger one. A read returns the value written.
* The SRAM tables (1 to 3) keep their contents through ``rst_n``. Software rewrites the valid bits after a reset.

Drain rule
~~~~~~~~~~

A configuration packet, read or write, takes effect only when both lanes' pipelines, all four egress queues and every
tracker slot of both lanes are empty, that is when every request accepted before it has completed. A request counts
as completed once its completion is formed, and a slot in quarantine counts as empty. The configuration packet's
completion on ``cpl0`` follows every older completion of lane 0, but can come before an older request's completion
on ``cpl1``.

* Requests accepted on either lane before the edge at which ``req0`` accepts the configuration packet see the old
  tables.
* Requests accepted at that edge or later, on either lane, wait in their lane's input buffer until the configuration
  packet has completed, and see the new tables. Each lane's tready falls once its buffer is full.
* The drain waits for the ack round trip, or the timeout, of whatever is outstanding.

Because the drain empties every slot, a read of table 6 returns 0 for every node in a correct design. It serves as a
check that no count leaked.

Replica steering and writes
---------------------------

Each node ``i`` has a 9-bit outstanding-read count ``c[i]``, reset to 0, that changes by the sum of all its changes in
a cycle.

* A read's candidates are its replicas ``k`` in 0 to ``n - 1`` whose node is healthy. The read goes to the candidate
  with the smallest seen count, and a tie goes to the lowest ``k``. The picked node's count rises by 1. With no
  candidate the read completes with status 6 and sends no copy.
* The seen count on lane 0 is ``c[node]`` as registered, which holds every change up to the previous cycle. On lane 1
  it is that value plus 1 when lane 0 picked the same node in the same cycle.
* A write sends one copy to each replica 0 to ``n - 1``, healthy or not. Writes leave the counts alone.
* A read that completes on its matching ack lowers the count of the slot's current node by 1.
* A count never underflows or overflows, and an assertion checks it.

Without back-pressure (every ``egrN_tready`` and ``cplN_tready`` high and no full tracker), a request accepted at
edge ``t`` picks in the seventh cycle after ``t`` on either lane. Its seen counts then include every pick of the
requests accepted before ``t`` and, on lane 1, lane 0's pick at ``t``. A read lowers its node's count when its
completion is formed. Without contention the pick of a request accepted at ``t`` sees the decrement of a read whose
matching ack was accepted at edge ``t - 1`` or earlier, and not that of one accepted at ``t`` or later. A completion
that waits behind others of its lane or for ``cplN_tready`` lowers the count when it is formed, so a request accepted
after the completion's transfer always sees it. For reads being reissued on the same nodes the pick is free between
the two outcomes. Under back-pressure the order of picks across lanes is free, and the counts stay exact.

Egress crossbar and ordering
----------------------------

The crossbar has one queue per stream and drains one descriptor per cycle from each queue whose ``egrN_tready`` is
high.

* Requests are ordered by age. The older request goes first, lane 0 goes before lane 1 in the same cycle, and
  reissues go after both lanes of their cycle. While a retry decision of either lane waits for its turn, neither lane
  issues a new request, so a reissue waits only for the rows ahead of it.
* A row is one cycle's requests of both lanes, lane 0 first, or one reissue. The two oldest rows are open at once, and
  a third row waits until one of them has placed every copy.
* Each queue takes copies from the open rows in age order, up to two a cycle and one of each request a cycle, and
  stops at the first copy that does not fit. Copies of one request that share a stream therefore enter it in
  successive cycles, in replica-index order, ahead of every younger copy for that stream.
* A request's copies on distinct streams enter their queues independently. A younger row's copies can enter queues
  with room while an older row waits for a full one.
* With one stream stopped, its port register and queue hold five copies for it, and further copies for it wait in the
  open rows. Once both open rows wait on the stopped stream, no younger row opens and its copies enter no queue. When
  each row carries one copy for that stream, the crossbar therefore takes six (the port register, the four queue
  entries and one in the older open row) before a waiting row holds younger requests back.
* Each queue is first in, first out.

So every node receives the copies of new requests in age order. In particular two writes to one address from the two
lanes reach every replica in the same order. The order of a reissued copy against new requests to the same node is
free.

Tracker
-------

Each lane has a tracker of 128 slots. A slot is allocated when ingress accepts the request. A lane holds
``reqN_tready`` low while its tracker has no free slot. The order in which free slots are handed out is not specified.
A slot is free again, or starts its quarantine, once its completion is formed. Up to four completions behind the
port register may then still wait for ``cplN_tready``.

Each slot has an 8-bit generation that advances by one (mod 256) at every allocation of the slot, whether or not the
request sends copies. Its value after reset is free. A write has one pending-ack bit per replica, and a read has one for its current replica.

Ack match
~~~~~~~~~

An ack matches when its lane, slot, generation, replica index and attempt all equal those of an allocated slot that is
waiting, and the pending bit of that replica is set. A match clears the bit. Anything else is dropped without effect,
including a duplicate of an ack already matched. Two or more acks that match the same bit in one cycle, on different
streams, count as one ack. They clear the bit once, complete the request at most once and lower a read's load count
once, and the slot records a remote error if any of them carries a nonzero status.

The engines return every ack, duplicates included, within ``T`` of its copy or never. A slot is held at least 10
cycles per allocation (a request that fails a check), so ``T`` of at most 2,304 cycles holds at most 231
allocations of one slot. A late or duplicate ack therefore never meets its own generation on a newer owner of the
slot, and is dropped.

Completion status
~~~~~~~~~~~~~~~~~

* A write completes when all its pending bits are clear, with status 0 if every matching ack had status 0 and status 5
  otherwise.
* A read completes on its matching ack with status 0, or status 5 when the ack's status is nonzero. A remote error
  is not retried.
* A lane's completions leave in the order in which their slots became ready, not in request order. Completions that
  became ready in the same cycle leave in a free order.
* Back-pressure on ``cplN_tready`` stalls completions only. Acks are still accepted, and formed completions wait
  behind the port register.

Timeout and reissue
~~~~~~~~~~~~~~~~~~~

* A slot is armed at the edge at which the egress port accepts its last outstanding copy, and again when a reissued
  copy is accepted. Arming sets the slot's age to 0.
* The sweep visits every slot once per epoch of ``E`` cycles. While an expired slot of the lane still waits for the
  context read port, the sweep waits at the start of the next epoch, so waiting expiries lengthen that epoch. At a
  visit of an armed slot whose pending bits, after this cycle's acks, are not all clear, it expires if its age is 2
  and its age rises by 1 otherwise. A slot therefore expires between ``2E`` and ``3E`` cycles after it was armed, or
  later while the sweep waits. The timeout interval is ``T = 3E``, from 384 to 2,304 cycles. The phase of the sweep is
  free.
* In the cycle of the expiry the slot's attempt advances by one (mod 4), so a later ack of the old attempt is
  dropped. The slot stays allocated until its reissue is recorded or its timeout completion is formed.
* Expired slots of a lane take the context read port in the order in which they expired.
* The last ack of a slot and its expiry can fall on the same cycle. The sweep then sees the bits after the ack, so the
  request completes and is not reissued. An ack accepted near the expiry either completes the request or is dropped
  after the expiry, never both.
* An expired write completes with status 3 and is not reissued.
* An expired read searches its replicas ``k + 1``, ``k + 2`` and so on, wrapping over 0 to ``n - 1``, for the first
  one that is healthy and not yet tried by this slot. Each slot keeps a mask of the replicas it has tried, including
  the first. When one is found, the old node's count falls by 1 and the new node's rises by 1, the slot records the
  new replica index, and a copy goes out with the advanced attempt. When none is left, the old node's count falls by 1
  and the read completes with status 3.
* A slot that completed with status 3 is not allocated again for three to four sweep epochs of the ``E`` in force
  (quarantine), at least ``T`` while ``E`` does not change.
* A lane works off its waiting expiries in expiry order, one retry at a time: the context read, the retry decision,
  and the reissue or the timeout record. The reissues of both lanes share one path to the crossbar, one a cycle and
  lane 0 first, and each waits there for two free rows, so a lane starts a retry every three to five cycles. A
  timeout completion joins the lane's completion order when its decision is recorded, and an expired slot takes the
  context read port ahead of a completion.
* Without contention, a reissued copy or a timeout completion appears within 12 cycles of the expiry. The bench can
  rely on the window from ``2E`` cycles after arming to ``3E + 12`` cycles after it. Both hold for an expiry while no
  other expiry of either lane waits. In a burst of ``k`` expiries of a lane the last one's reissue or timeout
  completion comes at most ``5k`` cycles later than that.

Where requests meet
-------------------

===============================================  =====================================================================
case                                             outcome
===============================================  =====================================================================
two writes to one address, both lanes            every replica sees them in age order, lane 0 first in the same cycle
read and write to one node                       the node sees them in age order, one queue carries both
reissued copy and a new request, one node        order free
copies of one request on one stream              successive cycles, replica-index order
lane 0 and lane 1 pick in one cycle              lane 1 sees lane 0's pick
pick and a read completion on one node           exact, as given under steering
last ack and expiry of one slot, one cycle       completes, no reissue
ack after the expiry of its attempt              dropped
duplicate ack, later cycle                       dropped
duplicate acks, same cycle                       bit cleared once, one completion, count lowered once
ack for a slot reused since its copy             dropped on the generation (fewer than 256 allocations within ``T``)
ack for an error request's slot                  dropped, no pending bit is set
completions ready together, one lane             order free
configuration packet and requests                see the drain rule
``rst_n`` and traffic                            see the reset section, everything in flight is discarded
===============================================  =====================================================================

Latency and throughput
----------------------

Latency holds without contention: every ``egrN_tready`` and ``cplN_tready`` high, no other completion of the lane
ready at the same time, and no expiry of either lane waiting.

* First copy: a request transferred at edge ``t`` has its first copy transferred on an egress stream at edge
  ``t + N``, with ``N`` at most 12. The plan gives 9.
* Completion: a request whose last matching ack is transferred at edge ``a`` has its completion transferred at edge
  ``a + M``, with ``M`` at most 6. The plan gives 5.

Throughput is one request a cycle on each lane, two in all, when reads spread over the four streams and every ack
returns within 100 cycles of its copy. A slot is held for about 13 cycles in the block plus the ack round trip, so
slower acks lower the rate once the 128 slots of a lane are all in use. Triple-replicated writes on both lanes, with
every egress stream ready, move four copies a cycle when successive writes spread their copies evenly over the four
streams (for instance replicas on rotating streams). The rate under random placement is lower and is not specified.

Reset
-----

``rst_n`` (core)
~~~~~~~~~~~~~~~~

``rst_n`` passes through a two-flop synchronizer on ``clk`` for assertion and release, and each unit registers the
synchronized reset once more. Every register of the core has a synchronous reset.

* The minimum width of ``rst_n`` is 3 cycles of ``clk``.
* Let edge ``n`` be the first edge at which the synchronizer samples ``rst_n`` low. Transfers can still happen at
  edges up to ``n + 2``, and a request or ack taken in at those edges is discarded with the rest. From edge ``n + 3``
  until the reset ends every tready and every output tvalid is low, so no port transfers.
* The reset discards everything in flight. No completion is sent for requests accepted before it.
* Let edge ``r`` be the first edge at which the synchronizer samples ``rst_n`` high. For 2,304 cycles from edge ``r``,
  each tracker drops every ack and allocates nothing, and ``reqN_tready`` stays low. This is ``T`` at the largest
  legal ``E`` (768), the longest interval within which the engines may still answer a copy sent before the reset.
  ``ackN_tready`` is high during that time. ``reqN_tready`` is first high at edge ``r + 2,308``, and the first
  request is accepted in the first cycle in which ``reqN_tready`` is high.
* The counts, health bits, valid bits and ``E`` take their reset values. The SRAM tables keep their contents.
* With ``test_mode`` high, ``rst_n`` bypasses the synchronizer and the unit registers take it directly.

``test_rst_n`` (group clock generator)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_rst_n`` resets only the group clock generator, synchronously to ``test_clk``. It clears the phase counter and
holds every group clock low. With ``test_mode`` low it has no effect on traffic.

Test mode
---------

With ``test_mode`` high each of the four scan groups is clocked by its own group clock from the generator. The
generator has a two-bit phase counter on ``test_clk``, shown on ``test_phase``, and one clock gate per group. A group
clock pulse is one high phase of ``test_clk`` (1.25 ns), and every group clock rests low between pulses.

* The phase counter runs on every rising edge of ``test_clk`` at which ``test_rst_n`` is high, whatever
  ``test_mode`` is.
* With ``scan_en`` high, group ``g`` pulses at the rising edge of ``test_clk`` at which the phase counter becomes
  ``g``, so each group shifts once every 10 ns, 2.5 ns after the group before it.
* With ``scan_en`` low, all four groups pulse at the edge at which the phase becomes 0 (capture).
* With ``scan_en`` high the SRAM wrappers hold their enables off and their read data at 0, and every other clock gate
  of the core is open.

The test controller changes ``scan_en`` and ``test_mode`` only with ``test_clk`` stopped low.

Edge counts
~~~~~~~~~~~

Count rising edges of ``test_clk``, with edge 1 the first edge at which ``test_rst_n`` is sampled high after a
reset. The generator keeps every group clock low at edges 1 to 3, and the first pulse, of group 0, is at edge 4.

===========  =======  ======================================  ================================================
step         scan_en  test_clk edges                          effect
===========  =======  ======================================  ================================================
start-up     1        3 after ``test_rst_n``                  no pulse, phase 3 after the third edge
load         1        4 L                                     every group shifts L times, group 0 first in each round
capture      0        4                                       one pulse on all groups at the first edge, then three silent edges
unload       1        4 L                                     every group shifts L times, group 0 first in each round
===========  =======  ======================================  ================================================

``L`` is the length of the longest chain. A load therefore takes ``L x 4`` cycles of ``test_clk`` after the start-up.
Each step ends with the phase at 3, so the next step starts with a pulse of group 0 (shift) or of all groups
(capture). The unload of one pattern can overlap the load of the next, so a pattern costs ``4 L + 4`` edges. A
capture step whose length is not a multiple of 4 leaves the groups out of order for the next shift, and a chain that
crosses groups can then lose bits.
