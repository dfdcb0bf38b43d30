final-6: the gated banks as packed arrays
=========================================

The whole sign-off started on final-5 stopped at its RTL check, 27 minutes in::

    ERROR rtl          0 of 1 items passed, 1598 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Sign-off reads the RTL with its own synthesis script, which collects every unpacked array as a memory and then maps
memories to flip-flops. Seventeen arrays of the gated RTL are written one element at a time on that element's own
gated clock: the seven per-slot arrays of each tracker (``state``, ``generation``, ``attempt``, ``pending``,
``unsent``, ``age``, ``remote_error``), the crossbar's ``queues`` and ``rows``, and replica steering's ``counts``. A
memory with several write clocks cannot be mapped, so they stayed as memory cells and the check could not compare
them. None of the memory-style attributes kept the reader from collecting them, so we declared the 17 arrays as packed
arrays (commit 4e5e64b). The behaviour is the same: the bench passes 16 of 16 and the design check 14 of 14, and the
reader maps every array to flip-flops.

Synthesis maps the packed arrays with fewer cells, and the layout was built again from it with ``make final
THREADS=8``. Register names of these banks now carry one flat index (``u_lane0_tracker.unsent[195]`` in place of
``unsent[65][0]``), so the chain file and the other views changed with the layout and were committed again.

=========================  ==========================  ==========================
figure                     final-5                     final-6
=========================  ==========================  ==========================
cells at synthesis         103,052                     101,690
cell area at synthesis     15,294.5 um2                15,184.9 um2
registers                  14,455                      14,455
outline                    150.768 x 210.600 um        150.336 x 210.600 um
                           (31,751.7 um2)              (31,660.8 um2, 1.4009)
clock-tree buffers         2,098                       2,117
hold buffers               7,355                       6,135
GR edges over the reduced  418 before repair,          2,845 before repair,
capacity                   364 after                   3,683 after
detailed-route violations  0                           0
flow setup, SS (func)      +1.5 ps                     +9.6 ps
flow hold, FF (func)                                   +9.4 ps
flow hold, FF (shift)      -39.5 ps                    -35.1 ps (16 chain heads)
=========================  ==========================  ==========================

The final DEF and netlist have SHA-256 sums starting f94ebc3a and 257592409a. Cell counts of the layout are
instance names in the final DEF (``clkbuf_*``, ``hold*``).

The global route runs over the reduced capacity (25% held back) in about seven times as many GCell edges as in
final-5, all with free tracks and none over the full capacity: 2,845 edges by 2,978 tracks before setup repair and
3,683 edges by 3,853 tracks after it. The congestion map (``images/final-6-congestion.png``) puts them in two columns
over the descriptor SRAMs of each lane and in the trackers' bands beside them. Detailed routing ended with no
violation by the router's count, which leaves out 24 shapes among cells, at supplies or at blockages (the first a
metal spacing on M4). Sign-off's DRC and routing checks passed on this layout in signoff-7. The outline is 0.432 um
narrower than final-5's (150.336 against 150.768 um), but we have not traced the rest of the difference, and we did
not change the floorplan, because the sign-off of this layout had to start.

Later runs on this layout traced the overflow. Run wire-1 found as much routed wire as in final-5, so the overflow
lies in where the wire goes rather than in more of it (``wire-1.rst``). Run nofence-1 placed the same netlist without
the lane fences and found them the cause of most of it (``nofence-1.rst``). Run congestion-1 sorted the GCells over
capacity by site: 81% lie over or within 20 um of the node-group SRAMs and one near a descriptor SRAM, which
replaces the reading of the map above as columns over the descriptor SRAMs (``congestion-1.rst``).

The floorplan check of run checks-7 found the outline 51.96% full, and after placement, repair, the clock tree and
hold repair the cells fill 57% of it (18,202 um2, the design area in the final report).

The flow's timer still reads shift hold on the chain heads' scan inputs as failing (-35.1 ps at FF), for the reason
given in ``final-5.rst``; sign-off times these paths one corner at a time.
