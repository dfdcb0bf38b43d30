fmr design review
=================

Three reviews of the plan worked from the requirements and the plan alone, independently of its writing. Each worked
concrete cases through the plan and reported each fault with its failing case. Findings 1 to 12 came from the first
review of the plan, and findings 13 to 17 from the second, a review of the changes that followed. Findings 21 to 27
came from the third, a review of the macro rows, spare cells and flow timing of release 1.2. Every finding
changed the plan, and the interface document gives the resulting rules. Rows 18 to 20 were added when the range
table went from 24 to 16 entries. They cover the change itself, a fault of the tracker's assertion that
random-start runs showed, and a mutant that survives sign-off's mutant check.

The status column gives the result of each test or run and the commit or run it comes from. Partly and open mean
that part of it has not run or has failed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 20 6

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - A late, duplicate or pre-reset ack matches a reused slot. Write W1 in slot 9 times out waiting for replica C
       and the slot is freed. W2 takes slot 9 at attempt 0, C's late ack (slot 9, replica 2, attempt 0) clears W2's
       bit, and W2 completes with its data not stored. After ``rst_n`` the engines still hold acks for the old slots.
     - high
     - An 8-bit generation per slot travels in the descriptor and the ack and is compared on every ack. The epoch
       register is held to 128 to 768 cycles, so one timeout interval holds fewer than 256 allocations of a slot and
       the generation cannot come round. A slot that completed with status 3 is quarantined for three to four sweep
       epochs, at least one timeout interval while the epoch length does not change. After ``rst_n`` each tracker
       drops acks and allocates nothing for 2,304 cycles, the timeout interval at the largest legal epoch length, so
       an ack of a copy sent before the reset is dropped whatever epoch length was in force.
     - Message model with slot reuse and reset. ``+test=timeout`` (late ack after reuse, duplicate ack).
       ``+test=reset`` (acks held across ``rst_n``). ``+test=stale_ack`` (``E`` = 768, 240 requests in flight at
       ``rst_n``, their acks replayed after it)
     - passes: message model at d3c2f01; ``+test=timeout``, ``+test=reset`` and ``+test=stale_ack`` at 1482097
       (run repair-1), where ``reqN_tready`` first rises at ``r + 2,308``
   * - 2
     - A timeout and the last ack of one slot both take effect. In cycle c the sweep sees slot s expired on its
       registered bits while the last ack clears them. The reissue goes out, the completion returns, the slot is
       freed, and the reissued copy's ack is orphaned.
     - medium
     - The sweep judges the pending bits after this cycle's acks, and a completion cancels a pending reissue.
     - Pipeline model. ``+test=timeout`` (last ack on the sweep's cycle)
     - passes: pipeline model, and the sweep-cycle case of ``+test=timeout`` at d3c2f01
   * - 3
     - A reissue skips steering. Replica B is unhealthy, a read times out on A and goes straight to B, times out
       again, and C's completion lowers C's count from 0 to all ones.
     - medium
     - A reissue takes a health lookup and the next healthy untried replica, moves one count from the old node to the
       new one, and records the new replica index in the slot.
     - ``+test=timeout`` (unhealthy middle replica). Count underflow assertion in every run
     - passes: ``+test=timeout`` at d3c2f01
   * - 4
     - Load counts are stale, so both lanes pick the same replica and increments are lost. Both lanes read group {A,
       B} with counts of zero, both pick the same node every cycle, and a write-back of the read value plus one loses
       one of two increments, so later completions underflow.
     - medium
     - 9-bit up/down counters add every change of a cycle. A pick sees the previous cycle's picks, and lane 1 sees
       lane 0's pick of the same cycle. The interface document gives the rule.
     - Reference model predicts every pick in ``+test=random``. ``+test=read_throughput`` with both lanes on one range
     - passes: exact picks in every run at d3c2f01
   * - 5
     - 128 slots cannot carry one request a cycle with a long ack round trip. A slot is held about 13 cycles plus the
       round trip, so at a 200-cycle round trip each lane gets 128 / 213 = 0.6 requests a cycle.
     - medium
     - The specification states the round trip behind the throughput figure (acks within 100 cycles).
     - ``+test=read_throughput`` with acks within 100 cycles, ``requests_per_cycle`` at least 2.0
     - passes: 2.000 requests a cycle at d3c2f01
   * - 6
     - A 50% divider has no idle state, so mode changes corrupt chains and capture misses edges. After the last shift
       groups 2 and 3 are still high, the capture edge raises only groups 0 and 1, and half the flops never capture.
       Restarting shift raises two groups together, and one shifts before its upstream neighbour.
     - high
     - Each group clock is one ``test_clk`` high phase through a gate of its group and rests low when its enable is
       low.
       Capture pulses all four groups together from rest. The interface document gives the controller's edge counts.
     - Scan shift simulation of load, capture and unload, counting each group's edges and checking every crossing
     - passes: ``make scan-sim`` on the final netlist of final-6 in checks-7, from the hand-off chain and group files,
       with 14,449 flops and 9 lockup latches checked after the load. It failed on a netlist with two scan inputs
       swapped and on a chain file with two flops swapped
   * - 7
     - Falling shift-clock edges collide across groups. With 50% duty, group g falls at 2.5 g + 5 ns, at the moment
       group g + 2 rises, so two clock networks switch in every slot.
     - medium
     - Pulses of 1.25 ns put the eight edges of the four groups at eight distinct times. Crossings go only from a
       later group to an earlier one.
     - Shift-mode timing of the generated clocks in sign-off. The shift IR script counts the edges in each slot
     - passes: shift slack in signoff-4 and, on final-6, in the whole sign-off signoff-7 (shift setup +838 ps at SS,
       hold +9.6 ps at FF). ``make ir-loads`` solves each group's slot on final-6 in checks-7 and signoff-7 (worst
       1.01% at 1.25 times)
   * - 8
     - Asynchronous reset assertion into synchronously reset registers. ``rst_n`` falls 20 ps before an edge, a
       combinational tready path switches inside the 400 ps budget, the host counts a transfer that ingress drops, and
       the egress register takes the reset on some bits only.
     - high
     - The reset is synchronized for assertion and release. Tready and output tvalid fall by the synchronizer's
       register, a cycle before the unit registers reset the logic behind them. Minimum width and last accepting
       edge are specified.
     - ``+test=reset`` (``rst_n`` alone in mid-traffic, a transfer in the first cycle after it). Sign-off crossings
       check of the reset
     - passes: the reset runs of the bench and sign-off's crossings check in signoff-4 and signoff-7
   * - 9
     - ``test_phase`` cannot meet a shift-clock budget. It changes every 2.5 ns, and launched at 7.5 ns and held to
       40% of 10 ns against ``shift_clk_0`` it has -1.5 ns of slack.
     - medium
     - ``test_phase`` is timed on ``test_clk`` at 40% of 2.5 ns.
     - Shift-mode port budget in sign-off timing
     - partly: shift slack passes in signoff-1, and the port budget audit had not finished
   * - 10
     - Functional IR drop has no margin. About 50 mW in 17,500 um2 is near 3 W/mm2, which scales to about 2.9%, and
       more under the macro rows (about 16 mW in 2,400 um2 per lane).
     - high
     - The bump offset puts both rails near the macro rows. The M8 and M9 straps are sized by a written estimate for
       2.4% at 1.0 times. Register and SRAM clocks are gated.
     - Sign-off IR check on ``+test=write_workload``. The project's shift IR script at 1.25 times
     - passes: sign-off's IR check in signoff-4 (final-4) and in signoff-7 (final-6, VSS 1.12% at 1.0 times), and
       ``make ir-loads`` on final-6 in checks-7 and signoff-7 (worst 2.51% on VSS at SS and 1.25 times)
   * - 11
     - The first scan group assignment cannot be balanced. Group 0 held about 29% of the flops, a group whose flops
       can leave it in only one direction cannot give the excess away, and group 3 sat on the east edge alone.
     - medium
     - The assignment is set from the first synthesis' flop counts under the crossing rule, and each group spreads
       over more than one region.
     - Chain balance and group spread figures from the project's scan report
     - passes: scan report on final-6 in checks-7, 903 and 904 flops a chain and each group in two to four of the four
       quadrants. It failed on a layout with two chains crossed
   * - 12
     - The macro rows did not fit their coordinates, and lane 1's node-group SRAM pinched the keep-out. The row needed
       x = 30 to 87 um rather than 30 to 60, and lane 1's 42 um tall SRAM left a 6 um slot above the keep-out halo.
     - medium
     - Explicit positions with channels of at least 5 um. The node-group SRAMs stand at x = 64 um, east of the
       keep-out.
     - Floorplan script and the floorplan check of macro positions, channels and keep-out
     - passes: ``make floorplan-check`` on the placed design of final-6 in checks-7 (0 faults). It failed with 5 faults
       on the broken floorplan
   * - 13
     - Per-stream arbitration could leave the replicas of one page with different data. Writes W0 (lane 0) and W1
       (lane 1) to one page are arbitrated per stream, and a busy stream lets W1 reach replica A first while W0
       reaches B first.
     - high
     - Each queue takes copies in age order, lane 0 first in one cycle, and stops at the first copy that does not
       fit, so every node receives the copies of new requests in age order.
     - ``+test=ordering`` (same-address writes on both lanes with full queues)
     - passes: ``+test=ordering`` and ``+test=random`` at d3c2f01
   * - 14
     - An ack that arrives just after the sweep's expiry completes a read that is being reissued. The read completes
       while its reissued copy also goes out, so the new node's count is never lowered and that copy's ack finds a
       freed slot.
     - medium
     - The attempt advances in the cycle of the expiry, so the late ack is dropped, and the slot stays allocated until
       the reissue is recorded.
     - ``+test=timeout`` (ack just after the expiry)
     - passes: ``+test=timeout`` at d3c2f01
   * - 15
     - A read in flight when a configuration write changes its range times out later and is reissued with the key and
       region offset of the old tables, held in its context.
     - high
     - The drain before a configuration packet includes every tracker slot of both lanes, so no read is in flight when
       a table changes.
     - ``+test=config`` (configuration write waiting for outstanding slots)
     - passes: ``+test=config`` at d3c2f01
   * - 16
     - Reissue has no defined end when healthy replicas do not answer. A read keeps moving between silent healthy
       replicas and never completes.
     - medium
     - Each slot keeps which replicas it has tried (the RTL stores the attempt count, which is equivalent because
       health cannot change while a request is outstanding). The search wraps around the group, and the read
       completes with status 3 when no untried healthy replica remains.
     - ``+test=timeout`` (all replicas healthy and silent, and a single-replica range)
     - passes: ``+test=timeout`` at d3c2f01
   * - 17
     - A request can time out while its descriptor still waits in an egress queue. A long egress stall then expires
       writes whose copies have not left the block.
     - medium
     - The timeout is armed when the egress port accepts the slot's last copy.
     - ``+test=timeout`` (egress stall longer than the timeout interval)
     - passes: ``+test=timeout`` at d3c2f01
   * - 18
     - ``RANGE_ENTRIES`` goes from 24 to 16. Indices 16 to 23 were table entries before, and indices 32 and 47 share
       their low five bits with entries 0 and 15, so a write there could land in a boundary register. A page above
       the last valid boundary must still fall in the last range.
     - medium
     - The RTL, the bench and the model take 16 entries. Boundary writes and reads compare the whole 12-bit index
       with ``RANGE_ENTRIES``, so an index of 16 or above completes with status 0, writes nothing and reads 0.
     - ``+test=config``: all 16 boundaries and both descriptor words of the 16 ranges written and read back, a read
       and a write in every range, the top page in range 15 (and in range 11 with entries 12 to 15 invalid), and a
       valid boundary written to indices 16, 17, 23, 24, 31, 32, 47 and 4095, which read 0 while entries 0 and 15
       and every match stay unchanged. The directed configuration case reads and writes index 16
     - passes: ``+test=config`` in sign-off's bench check of signoff-4
   * - 19
     - From a random start the tracker's protocol assertion judges the slots before the reset has acted. With
       ``reset_q`` low and random slot states and issue record, the check that a recorded slot is reserved fails at
       the first edge. The egress crossbar's credit assertion has the same fault.
     - low
     - The checks of the tracker and the crossbar wait until ``reset_in`` has been seen high, by a flag that only
       simulation builds. Synthesis leaves these blocks out as before, and the tracker's netlist is unchanged.
     - ``+test=reset`` from a random start. The tracker with a taken slot left free
       (``tests/cases/tracker_protocol_broken.sed``) fails the assertion after the reset
     - passes: ``+test=reset`` from a random start in sign-off's bench check of signoff-4
   * - 20
     - Sign-off's mutant check leaves one survivor. The write clock gate of lane 1's word-0 context register file
       takes the inverted clock, so each write lands half a cycle early.
     - low
     - No design change. The early write shows only to a read of the same word at the next edge. Word 0 is written
       only for the slot of the issue record, which is reserved, and read only for an expired slot or the head of
       the completion order, which is queued or timed out. A slot has one state, so the two addresses differ in
       every cycle. Word 1 is also written for a retrying slot, which is none of these.
     - Timing analysis of the gate's clock edge. No bench run can reach it
     - open: listed as the one survivor of sign-off's mutant check in signoff-4
   * - 21
     - The node-group SRAM moves into the south-west corner beside both descriptor SRAMs, which puts 8 mW of SRAM
       load into one 50 um square of the bump lattice. The plan's own estimate then gives 2.95% of drop at 1.0 times
       and 3.7% at 1.25 times, against 3%.
     - high
     - No change to the row: the drop of both loads is measured on the new layout. The worst point stays at lane 1's
       descriptor SRAMs, not at the node-group SRAMs.
     - ``make ir-loads`` on final-7
     - passes: worst 2.52% (func, SS, VSS, 1.25 times) on final-7
   * - 22
     - The choice of row and the lane fences rest on single placements, and the seed moves the overflow by more than
       the rows differ (one row gave 165 to 1,236 edges).
     - medium
     - The chosen row and the east-facing row were placed with three seeds each on the same flow, and the chosen
       row without fences with two, and judged by their means.
     - rows-13, rows-14 and rows-15 (``runs/rows.rst``)
     - passes: chosen row 1,323 and 933 edges on average before and after repair, east-facing row 2,182 and 2,348;
       without fences 1,237 and 1,029, but lane 0's tracker then lies in the north half, away from its register files
   * - 23
     - The spare cells add 163 um2 to a core sized at 52% for the function, so the placed design is 52.5% full.
     - medium
     - No change. The outline follows the function's netlist at 52%, and the spares take their room from its white
       space (0.6% of the core). The plan says so.
     - ``make floorplan-check`` (the netlist's share) and sign-off's goals on the outline
     - partly: floorplan check passes on final-7; goals in the next whole sign-off
   * - 24
     - The spare checks and the test flow object to the spares: the tie-low output drives the tie net, and the 176
       spare flops with a tied clock are registers without a clock for the timer. A flop without a scan input cannot
       join a chain after a metal-only change.
     - medium
     - The spare check exempts the tie-low output. The spare flops are scan flops with data, scan input and enable
       tied low, clocked by the configuration packet's gated clock (e1b7d34, fd373e6), because sign-off's timer
       refused the tied clocks (its ``check_setup`` listed 176 unclocked register pins on final-7). The scan
       simulation skips registers that drive nothing.
     - ``make spare-check`` and its broken case; sign-off's constrained check
     - partly: spare check passes on final-9; constrained in the next whole sign-off
   * - 25
     - A grid point that falls on a context register file moves its cluster into the 12 um channel that the file's
       pins face, which holds its clock gate and pin buffers and is where the overflow lies.
     - low
     - The clusters keep out of the channels that macro pin edges face (e1b7d34).
     - ``make spare-check`` (offset from the grid point at most one pitch)
     - passes: spare check on final-9
   * - 26
     - The flow repairs hold at FF in func and shift only, not in capture, and its hold margin of 5 ps rests on a mean
       agreement of 1.2 ps while single paths differ by up to 16 ps.
     - medium
     - No change to the flow. Sign-off's slack check judges capture at every corner, and the per-end comparison of
       the two timers on the new layout bounds the difference.
     - sign-off's slack check on final-7 (``signoff run --only``); ``make timer-compare`` on final-7
     - passes: capture hold at FF +10.1 ps, as func and shift; register hold within 12.9 ps at most and 1.3 ps on
       average
   * - 27
     - Statements still describe the old row: the monitor's corridor between lane 1's descriptor SRAMs and its
       node-group SRAM, trackers that work with descriptor SRAMs, and the tables of final-6.
     - low
     - The sentences are corrected and the tables come from the new layout.
     - reading of the plan
     - passes

The reviews found these points sound: the outline arithmetic (about 112 um by 157 um), the macro area (2,098 um2
from the LEFs), the pin counts (432 west, 784 east), both latency counts (9 of 12 and 5 of 6 cycles), the stage 4 path
(about 700 ps after the SRAM's clock to output and setup), the scaling of the IR limit to 2.4%, and the hold-buffer
estimate (6 to 7% of cell area). Neither review reached the skew between the four muxed clock trees at the port
registers, crossbar fairness, or the configuration unit in detail.
