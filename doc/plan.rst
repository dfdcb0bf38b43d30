fmr plan
========

The far-memory address router (``fmr``) sits in the disaggregation NIC between the host interface and four
transport engines. It takes requests on two 128-bit lanes, finds the range of each far address, places it on a
memory node, steers reads to the least-loaded healthy replica and fans writes out to every replica, and tracks each
request until its acknowledgments are back. It is one flat ASAP7 block at 1.0 GHz, about 50,000 cells and ten SRAM
macros, with scan on four staggered shift clocks. The ports, formats, tables and rules are specified in the interface
document.

Units and pipeline
------------------

We use one module per file. The per-lane units are instantiated twice, lane 0 and lane 1.

=========================  =====  ============================================================================
unit                       count  job
=========================  =====  ============================================================================
``fmr_ingress``            2      skid buffer, decode, address and page checks, diverts lane 0 configuration
``fmr_range_table``        1      ``RANGE_ENTRIES`` boundaries and valid bits in registers, read by both lanes
``fmr_range_match``        2      compares the page number with every boundary, encodes the range index
``fmr_placement``          2      descriptor read, stripe index, node-group read, nodes, region offset and key
``fmr_replica_steer``      1      outstanding-read counts and health of 64 nodes, picks for reads and reissues
``fmr_egress_xbar``        1      one queue per stream, age-ordered entry from both lanes and the reissue path
``fmr_tracker``            2      128 slots, generation, pending bits, context, epoch sweep, reissue, completions
``fmr_ack_route``          1      four ack streams to the two trackers
``fmr_config``             1      table writes and read-back, drain of both lanes
``fmr_test_clocks``        1      group clock generator and the functional clock select
=========================  =====  ============================================================================

Wrappers hold the SRAMs (``fmr_sram_32x46``, ``fmr_sram_256x32``, ``fmr_rf_128x64``), the clock gate, the clock mux,
the reset synchronizer and the two-flop synchronizer.

The request path from acceptance to the first egress copy, without contention:

=====  ==========================================================================================
cycle  stage
=====  ==========================================================================================
1      ingress register
2      page number compared with every boundary, result registered
3      range index encoded and presented to the descriptor SRAMs
4      descriptor read, stripe index and node-group address formed and presented to the node-group SRAM
5      node-group read, replica nodes registered
6      load and health lookup for up to three replicas
7      replica chosen, load counts updated, tracker context written
8      queue write in the crossbar
9      egress output register
=====  ==========================================================================================

The tracker slot is allocated at ingress. The ack path is five cycles: ack register, pending bit cleared and slot
found complete, context read, completion formed, completion register. A timeout takes the context read port ahead of
a completion, which only delays that completion.

Memories
--------

Each lane has its own copies of the tables, so the two lanes never contend for a read port. A configuration write
updates both copies at once.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - per lane
     - area (um2)
     - contents
   * - range descriptors
     - ``fakeram_32x46`` (1RW)
     - 6.08 x 11.2
     - 2
     - 272
     - two 46-bit words per range
   * - node groups
     - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42.0
     - 1
     - 702
     - up to three replica nodes per group
   * - tracker context
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 2
     - 1,124
     - 128 bits per slot (host tag, opcode, length, region offset, key, replica nodes)

The ten macros take 2,098 um2. The range boundaries stay in registers because both lanes compare every entry in
every cycle. The kit's macro models give typical timing only, so every figure that rests on them is an estimate.

Clocks, resets and test
-----------------------

Functional clocking
~~~~~~~~~~~~~~~~~~~

``clk`` reaches every functional flop through one of four group clock muxes in ``fmr_test_clocks``. With
``test_mode`` low all four select ``clk``, so the functional design sees one clock on four trees. These four trees
must be balanced against each other, because units in different groups talk to each other every cycle. Register
banks are clock-gated, and each SRAM's clock is gated by its enable inside the wrapper. Every gate passes the clock
while ``scan_en`` is high, apart from the four gates of the generator.

Group clock generator
~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high the muxes select the generator. It runs a two-bit phase counter on ``test_clk`` (2.5 ns) and
one clock gate per group, also on ``test_clk``. A one-hot pulse schedule enables gate ``g`` in the cycle before the
phase becomes ``g``, so the group clock is one high phase of ``test_clk`` (1.25 ns) once every 10 ns.

* In shift, group ``g`` rises at 2.5 g ns and falls 1.25 ns later. The eight edges of the four groups fall at eight
  distinct times in each 10 ns period, so no two clock networks switch together.
* In capture, all four groups pulse together at phase 0.
* The gates' scan enables are tied low in the generator, because an open gate in shift would pulse its group on
  every ``test_clk`` cycle.
* After ``test_rst_n`` the schedule stays silent for three edges and then starts with group 0. With the enables low
  every group clock rests low.

The test controller changes ``scan_en`` and ``test_mode`` only with ``test_clk`` stopped. The interface document
gives its edge counts for load, capture and unload.

Resets
~~~~~~

``rst_n`` is synchronized on ``clk`` for both assertion and release, because no ASAP7 scan flop has an asynchronous
reset, so the whole core resets synchronously. Each unit registers the synchronized reset once more, and the same
register drops the unit's tready and output tvalid, so no port accepts a transfer while the logic behind it is in
reset. In test mode the synchronizer is bypassed so that the tester controls the reset. ``test_rst_n`` resets only
the generator.

Scan chains
~~~~~~~~~~~

There are 16 chains, and chain ``c`` belongs to group ``c / 4`` (integer division). The flops are swapped for scan
flops after the floorplan and stitched in placement order after a first global placement. All chain lengths lie
within 5% of each other.

We assign chains to groups with the reasoning of *Power-Constrained Test Scheduling Using Power Profile
Manipulation*. Its Section 2 shows that sizing a schedule to the global peak of every test wastes the power budget,
and Sections 3.2 and 4 rotate tests that run together so that their high-activity parts do not overlap. Our four
groups shift in the same test, and the stagger plays the part of the rotation. Each group switches in its own 2.5 ns
slot, so the supply sees the peak of one group at a time. As in the paper's two-local-peak model (Section 3.3), we
then judge each slot by its own peak. For that reason we make the groups equal, so that every slot draws the same
current, and we spread each group over more than one region of the die, so that no slot draws its current from one
corner.

* Groups are made of whole units or register banks, each with about a quarter of the flops. The assignment is set
  from the flop counts of the first synthesis.
* A chain may cross from a group that pulses later in the period to one that pulses earlier (3 to 2, 2 to 1, 1 to
  0). The downstream flop then takes the upstream value before the upstream group shifts again.
* A crossing toward a later group would lose a bit and is not used.
* A lockup latch (``DLLx1``, on the upstream group's clock) sits at every crossing. It moves the launch to the
  upstream clock's falling edge, which adds 1.25 ns of hold margin between the two clock trees.
* No chain ends on the first stage of a synchronizer.
* The SRAM wrappers hold their enables off and their outputs at zero while ``scan_en`` is high.

The scan shift simulation runs load, capture and unload through every chain with the staggered clocks, and counts
the bits of every chain and the edges of every group.

Floorplan
---------

Outline
~~~~~~~

We start from an estimate of 7,000 um2 of standard cells with scan, plus the 2,098 um2 of macros. At 52% utilization
that is a core of 9,098 / 0.52 = 17,500 um2. With the height 1.4 times the width, the width is
sqrt(17,500 / 1.4) = 112 um and the height 157 um. The floorplan script computes the outline again from the scan
netlist's cell area, so these figures move with the design.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 59e12ff. Its last change built the reset bypass from kit cells, because synthesis had
folded ``rst_n`` into the synchronized reset and the crossing check then saw ``rst_n`` at every unit's reset
register. Synthesis of the frozen RTL gives 103,662 cells, 14,767 of them registers, and 15,317 um2. With every flop
taken as its scan twin, 52% utilization gives this outline:

=========  ==============
width      150.984 um
height     211.680 um
ratio      1.402
area       31,960 um2
=========  ==============

The die equals the core, since the block has no ring. After placement, repair, the clock tree and hold repair the
cells fill 55% of it (run final-2). From the freeze on, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and the runs table records it. Coverage runs in CI from the freeze on.

Keep-out
~~~~~~~~

The voltage and process monitor needs a 25 um square centered at 40% of the width and 60% of the height, that is at
(44.8, 94.2) um. With its 2 um halo it blocks a 29 um square from x = 30.3 to 59.3 um and y = 79.7 to 108.7 um. The
block holds a hard placement blockage there, routing blockages on M1 to M4, and no power grid shapes on M1 to M4.
Lane 1 passes north of it through the 37 um between the halo and lane 1's descriptor SRAMs.

Macro rows
~~~~~~~~~~

Lane 0 runs west to east along the south half and lane 1 along the north half. Each lane's five macros stand in one
row flush with its own edge, south for lane 0 and north for lane 1, at the same x positions so that both lanes time
alike. The channels between macros are at least 5 um, and the script moves a macro east where a channel would be
narrower.

=====================  ==========  =========  ==========  ============  ======================================
macro                  x (um)      width      channel     orientation   pin edge faces
=====================  ==========  =========  ==========  ============  ======================================
descriptor word 0      20.0        6.08                   R0            range match, west
descriptor word 1      31.1        6.08       5.0         MY            placement logic, east
node group             64.0        8.36       26.8        R0            placement logic, west
tracker context 0      77.4        8.36       5.0         MY            tracker and ack ports, east
tracker context 1      90.8        8.36       5.0         MY            tracker and ack ports, east
=====================  ==========  =========  ==========  ============  ======================================

The node-group SRAM stands east of the keep-out (x = 64 um against the halo's 59.3 um), so lane 1's channel above
the keep-out stays open. The stage 4 path crosses the 27 um channel between the descriptor words and the node group.
Whole-micron positions (31, 77 and 90 um) would leave channels of 4.6 to 4.9 um, which is why word 1 and the context
regfiles sit at 31.1, 77.4 and 90.8 um. The shared range
table sits between the two ingress stages near x = 15 um. Replica steering sits east of the keep-out between the
lanes, the crossbar along the east edge next to the egress pins, and the completion output registers at the west
edge.

Pins
~~~~

Pins sit on M4 and M6, the horizontal layers, on the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - band (share of the height)
     - pins
   * - west
     - ``req0_*``, ``cpl0_*``
     - 0.02 to 0.44
     - 196
   * - west
     - ``clk``, ``rst_n``, ``test_clk``, ``test_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_phase``
     - 0.44 to 0.56
     - 40
   * - west
     - ``req1_*``, ``cpl1_*``
     - 0.56 to 0.98
     - 196
   * - east
     - ``egrN_*`` with ``ackN_*``, streams 0 to 3 from south to north
     - four equal bands from 0.02 to 0.98
     - 784

The west edge carries 432 pins and the east edge 784 on 157 um. Split over two layers, the east edge needs one pin
every 0.4 um on each layer, which is every eighth M4 track (48 nm pitch) and every sixth M6 track (64 nm pitch).

Power
-----

Grid
~~~~

=========  ==========================================  ====================================
layer      shape                                       use
=========  ==========================================  ====================================
M1, M2     follow-pin rails                            standard-cell rows
M5, M6     straps                                      rails up to M7, SRAM M4 supply bars
M7         straps                                      joins M5 and M6 to the top mesh
M8, M9     mesh, 3.5 um straps every 10 um a rail      bumps land on M9
=========  ==========================================  ====================================

Signals route on M1 to M7. There is no grid on M1 to M4 inside the keep-out. Each rail has bumps on a 50 um pitch,
VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j) um from the block's origin. On M8 and M9 we centre
the VDD straps on 5 + 10 k um and the VSS straps on 10 k um, so every 16 um bump pad lies over a strap of its own rail.
A committed script writes the bump footprints on M9 from the die size for the sign-off configuration.

IR budget
~~~~~~~~~

Static drop must stay within 3% per rail at 1.25 times each of the two loads. Sign-off's IR check runs the functional
load at 1.0 times, so its limit is 3% / 1.25 = 2.4%, or 16.8 mV at 0.7 V. The project's own script runs the shift load
(random fill, half the flops toggling, each group's switching averaged over its 2.5 ns slot, the worst group, times
1.25).

The functional peak is sustained triple-replicated writes on both lanes with egress full. We take the SRAMs at their
stated full-rate figures, 2 mW per 32x46 and 4 mW per 256x32 or 128x64, which is 16 mW a lane and 32 mW in all, and
estimate about 18 mW for logic and clocks, so about 50 mW in 17,500 um2, near 3 W/mm2. The macro rows draw about
twice the average density. The macro Liberty models give about 2.7 mW per clock pin at full rate, which exceeds the
stated figure for the 32x46 and the 128x64 and falls short for the 256x32. For that macro the sign-off configuration
adds the difference as macro power.

Drop estimate
~~~~~~~~~~~~~

We give 0.6% (4.2 mV) to M1 to M7 and their vias and 1.8% (12.6 mV) to the M8 and M9 mesh, and size the mesh for the
worst feed region.

* The worst region is the south-west corner on VSS. Its nearest VSS bump is at (50, 50) um, so the 50 um square
  x < 50, y < 50 draws its current from one bump at its own corner. It holds lane 0's descriptor SRAMs (4 mW) and
  about 2,400 um2 of logic at 1.2 mW per 1,000 um2, about 7 mW or 10 mA.
* The die edges carry no current, so mirroring the region across them gives a 100 um cell fed at its centre with
  four times the current, 40 mA.
* A uniformly loaded disc of radius R fed from a central pad of radius a in a sheet of resistance Rs drops
  I Rs / (2 pi) (ln(R / a) - 1/2) to its rim. With R = 100 / sqrt(pi) = 56 um and a = 16 / sqrt(pi) = 9 um the
  bracket is 1.35, so the drop is 8.6 mA times Rs.
* The kit's extraction rules give M8 0.34 and M9 0.36 ohm a square, and we take 0.4 for both. A rail whose straps
  cover a share f of each layer acts as a sheet of 0.4 / f along each direction.
* The 12.6 mV share needs Rs at most 1.47 ohm a square, so f at least 0.27. With 3.5 um straps every 10 um
  (f = 0.35) Rs is 1.14 ohm a square and the estimate is 9.8 mV, or 1.4%.

The estimate is then 1.4% + 0.6% = 2.0% at 1.0 times, which is 2.5% at 1.25 times against the 3% limit. A mesh of
20% per rail would put the corner alone at about 2.5%, over the limit. The VDD rail is better placed, because a VDD
bump sits inside each of its edge regions. These are estimates. The measured figures come from the sign-off IR
check and the project's shift script, and the README gives them with their runs.

In shift only one group's clock tree switches in each slot, and the SRAM enables are off. The SRAM clock gates are
held open by ``scan_en``, though, so the macro clock pins of a group switch in its slot, and the shift script counts
their clock energy. Group 2 carries the most of them and is the worst group.

Timing budgets
--------------

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Every input is registered before any logic of
consequence and every output comes from a register, so the path inside is one wire, a buffer and a flop. The time
left inside is the period less the outside delay and the 30 ps setup uncertainty.

=================  ============  =====================  ==========================================================
ports              clock         outside                inside
=================  ============  =====================  ==========================================================
requests           ``clk``       400 ps                 570 ps
completions        ``clk``       400 ps                 570 ps
egress             ``clk``       550 ps                 420 ps, the tightest, so the crossbar sits at the east edge
acks               ``clk``       500 ps                 470 ps
scan in and out    group clock   4 ns (40% of 10 ns)    5.97 ns
``test_phase``     ``test_clk``  1 ns (40% of 2.5 ns)   1.47 ns
=================  ============  =====================  ==========================================================

Stage 4
~~~~~~~

Stage 4 runs from the descriptor SRAM to the node-group SRAM. The macro's clock to output is 218 ps and its address
setup 50 ps, and with the 10% derate that sign-off applies to typical-only views and the 30 ps uncertainty about
680 ps remain. The stage selects seven page bits by the 4-bit stripe shift, masks them by the stripe bits, adds the
8-bit node-group base and crosses the 27 um channel to the node-group SRAM. It has no subtractor because the stripe
index is taken straight from the page bits.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The request path uses 9 of the 12 cycles allowed to the first egress copy, which leaves three for register stages
that placement may ask for, for instance around the keep-out. The ack path uses 5 of the 6 cycles allowed to the
completion.

Each lane accepts one request a cycle. A slot is held for about 13 cycles in the block plus the ack round trip R,
counted from the copy's egress transfer to the ack's transfer. The 128 slots of a lane carry one request a cycle
while 13 + R stays under 128, so R must stay under about 115 cycles. We state the condition as acks within 100
cycles, the figure the throughput runs use. Under the read workload both lanes read ranges whose replicas span the
four streams, and the block moves two requests a cycle. Under triple-replicated writes on both lanes the four queues
stay full and four copies leave every cycle.

Sizes and margins
-----------------

==========================  ========  ===========================================================================
item                        size      reason
==========================  ========  ===========================================================================
tracker slots               128       one request a cycle per lane for an ack round trip up to about 115 cycles
outstanding-read count      9 bits    up to 256 reads, every slot of both lanes on one node
generation                  8 bits    fewer than 256 allocations of a slot in the longest timeout interval
attempt                     2 bits    at most three replicas, so at most attempts 0 to 2 plus the advance at the last expiry
age                         2 bits    expiry at the third sweep visit
tried mask                  3 bits    one per replica
epoch E                     16 bits   reset value 256, software writes 128 to 768, the sweep holds it to that range
egress queue                4 deep    three arrivals in one cycle (two lanes and a reissue) on top of the descriptor waiting at the head
==========================  ========  ===========================================================================

Epoch and timeout
~~~~~~~~~~~~~~~~~

The sweep visits the 128 slots of a lane one per cycle, so an epoch must be at least 128 cycles. At the reset value
``E = 256`` a slot expires between 512 and 768 cycles after its last copy left, and ``T = 3E`` is 768 cycles. That is
five times the 100-cycle round trip of the throughput condition, so a healthy request does not time out. The same
768 cycles set the quiet time after ``rst_n`` and the quarantine of a slot that timed out. The upper limit of 768 for
``E`` comes from the generation, below. The sweep treats a smaller value as 128 and a larger one as 768.

Queue depth
~~~~~~~~~~~

One cycle can bring three copies to one stream, one from each lane and one from the reissue path, while one leaves. A
queue of four holds that cycle's arrivals next to the descriptor waiting at its head, so a burst on one stream does
not stop both lanes at once. Under the read workload each stream runs at about half load. The read throughput run is
to confirm the depth, and has not run yet.

Generation limit
~~~~~~~~~~~~~~~~

The generation rejects a stale ack (a duplicate, or the ack of an expired attempt) only while its slot has been
allocated fewer than 256 times since the copy left. The engines answer within ``T`` or never, so the generation must
not come round within ``T``. A slot cycles fastest when its requests fail a check and send nothing, with 10 cycles
between two allocations, against about 15 with a fast ack. With ``E`` at most 768, ``T`` is at most 2,304 cycles
and holds at most 231 allocations of one slot, so a stale ack is always dropped. A 4-bit generation would come round
in 160 cycles, well inside ``T``, and an upper limit of 1,024 on ``E`` would let 308 allocations into ``T``.

Protocol model
--------------

Two Murphi models check the tracker protocol at the smallest size at which requests collide. ``make model`` runs both, outside CI, and fails on any error, a missing tool or a run
past five minutes.

* The message model covers issue, copies, acks in any order, late and duplicate acks, timeout, reissue to the next
  untried healthy replica with wrap-around, slot reuse with the generation, quarantine and ``rst_n``. A message that a
  state does not expect is an error.
* The pipeline model follows the tracker cycle by cycle with all its tables (pending bits, generation, attempt,
  tried mask, age, load counts) and only the stalls and bypasses stated here: the sweep judges the bits after this
  cycle's acks, the attempt advances at expiry, and a slot is armed when its last copy leaves.
* Both check ownership (a slot has one owner), data (the completion status is right, no count underflows, every
  count returns to zero when idle), order and deadlock.
* Each model also has a broken variant that must fail, so that the check is seen to catch a fault.

The models have not run yet. Their results, what each leaves out and the decisions they forced are to be added
here.
