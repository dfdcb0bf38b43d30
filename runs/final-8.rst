final-7 to final-9: the layout of release 1.2
=============================================

Both layouts were built from the synthesized netlist of 4e5e64b with ``make final THREADS=8`` into the main build
folder, with the node-group SRAM at the west end of each macro row and the context register files facing west, word
1 first (run rows-10 of ``rows.rst``), 88 spare-cell clusters, and the flow's timing read with sign-off's clock
references. final-7 is commit 146eb2a. final-8 is commit bae145a: the spare flops became scan flops on group clocks,
the clusters keep out of macro pin channels (e1b7d34), and the chains walk to the nearest flop (bae145a). final-9
is commit fd373e6: the spare flops take the configuration packet's gated clock, because final-8's triple-write power,
45.40 mW, was over the aim of 45.00 mW.

Each was checked with ``signoff run --only`` into a folder of its own outside the repository, with three tools at a
time, on the groups that do not need the long constraint audits: size, placement, structure, equiv, lvs, drc,
gatesim, routing, macros, grid, slack, electrical, parasitics, corners, power and ir. The audits (clocks, sdc,
constrained, exceptions), the function checks, rtl, crossings, rebuilt, goals and record were not run; they belong to
the whole recorded sign-off of the next run.

=====================================  =====================  =============  =============  =============
figure                                 final-6 (release 1.1)  final-7        final-8        final-9
=====================================  =====================  =============  =============  =============
global route, edges over, before       2,845                  345            293            1,055
after repair                           3,683                  261            197            740
flow setup at SS, final report         +9.6 ps                +24.3 ps       +21.0 ps       +17.2 ps
flow hold at FF                        +9.4 ps                +10.5 ps       +10.2 ps       +12.0 ps
hold buffers (share of cell area)      6,135 (2.66%)          4,066 (1.79%)  4,463 (1.93%)  4,647 (1.99%)
of them on scan inputs (``SI``)        about 4,500            331            908            918
routed wire                            1,212,393 um           1,178,017 um   1,163,510 um   1,156,497 um
spare cells                            none                   1,496          1,496          1,496
sign-off setup, func at SS             +5.4 ps                +30.3 ps       +27.1 ps       +27.4 ps
worst scan port path, func at SS       +5.4 ps                +161.6 ps      +144.4 ps      +184.2 ps
sign-off setup, shift and capture, SS  +838, +783 ps          +858, +802 ps  +822, +780 ps  +807, +722 ps
sign-off hold, FF, every mode          +9.6 ps                +10.1 ps       +9.6 ps        +11.9 ps
sign-off power, triple write, TT       45.00 mW               44.66 mW       45.40 mW       44.67 mW
sign-off IR, func, 1.0 times           1.12%                  1.20%          1.21%          1.20%
=====================================  =====================  =============  =============  =============

final-9's partial sign-off (partial-9) passed 15 of its 16 checks and failed electrical: six inputs of repair
buffers on one net (``net465``, ``rebuffer467``, ``rebuffer837`` to ``rebuffer890``) reach 0.324 to 0.337 ns of slew at
SS against Liberty's 0.32 ns, where the flow's own timer reads 136 to 145 ps on the same pins. final-7 and final-8 were
clean on this check. The cause is not yet traced; the fix goes into the routed repair and is checked before the
whole sign-off. Its worst setup end is a read-back register of lane 0's tracker from ``cpl0_tready`` (+27.4 ps, func
at SS), its worst hold end a scan input among the same registers (+11.9 ps, every mode at FF).

final-6's scan-input count is that of spares-1, whose chains and hold margin were those of release 1.1. The worst
setup end of final-8 is replica steering's node pick (``picked_onehot[4]`` to ``picked_node[6]``, +27.1 ps); the worst
hold end, the same in every mode at FF, is a scan input in replica steering (+9.6 ps).

final-7's partial sign-off printed ``SIGNOFF PARTIAL fmr (not signed off): 16 passed`` (drc 3 of 3, gatesim 24 of
24, slack 54 of 54, electrical 19 of 19, lvs 7 of 7, equiv 6 of 6, structure 7 of 7). Its worst setup end is the
clock gate enable of a completion queue entry from ``cpl0_tready`` (+30.3 ps, func at SS); the worst hold end, the
same in all three modes at FF, is a scan input of replica steering (+10.1 ps). Shift setup is +857.5 ps and capture
+802.0 ps at SS. The project checks passed on final-7 except the spare check, which already expected the scan flops
of e1b7d34.

Run on final-7 with sign-off's timer, ``check_setup`` listed 176 unclocked register pins, the clocks of the spare
flops, which were tied low. Sign-off's constrained check requires a clean ``check_setup``, so the spare flops of
final-8 are scan flops on the group clocks.

The flow's timer against sign-off's on final-7 (``make timer-compare LAYOUT_RUN=final-7``, with sign-off's tables of
the partial run): the 16 scan input paths read within 6.2 ps of sign-off in shift at FF, register-to-register hold
within 12.9 ps at most and 1.3 ps on average, register-to-register setup 6.2 ps more pessimistic on average, and
output paths 58.7 ps more pessimistic in setup and 20 to 24 ps in hold.

Hold buffers of final-9 by the pin that their chain ends at: 1,004 functional ``D`` pins, 939 output ports, 918 scan
inputs, 796 SRAM and register-file inputs, 633 nets of two loads and the rest on logic inputs. The SRAM models
ask for about 50 ps of hold on every input, and the output ports take cells because the flow reads their hold about
20 ps more pessimistic than sign-off.

The placement, routed layout and global-route congestion of final-9 are ``images/final-9-*.png``, with the
over-capacity GCells by site in ``images/final-9-congestion-sites.txt`` (352 of 692 over or beside the context
register files); final-8's placement and congestion are ``images/final-8-*.png`` (159 of 193).

Flow against sign-off
---------------------

``make timer-compare`` set the flow's slack of every end beside sign-off's, before on final-6 with the release 1.1
flow (run timer-1) and after on final-8 with the flow of bae145a and the tables of final-8's partial sign-off. The
mean and largest absolute differences in ps, for the classes where the two timers differ by more than 5 ps at some
end:

==============================  =========  =========  ===========  ===========
class, scene                    mean 1.1   mean 1.2   largest 1.1  largest 1.2
==============================  =========  =========  ===========  ===========
scan inputs, shift hold at FF   154.9      4.6        169.4        8.0
scan inputs, func setup at SS   4.1        5.5        10.6         9.7
register to register, setup     5.7        5.8        50.7         32.8
register to register, hold FF   1.2        1.2        16.3         19.2
register to output, setup       51.2       44.5       81.5         74.5
register to output, hold FF     16.0       17.0       28.2         29.4
into macros, setup              12.3       11.1       34.5         30.8
clock-gating checks, setup      14.2       13.6       33.4         28.6
into lockup latches, setup      24.2       26.5       30.6         34.3
==============================  =========  =========  ===========  ===========

The 16 scan input paths in shift at FF on final-8 (``make timer-compare LAYOUT_RUN=final-8``) differ by 1.6 to
8.0 ps between the two timers, against 146 to 169 ps in final-6 with the release 1.1 flow:

===========  ==============================================================  =========  =============  ===============
startpoint   endpoint                                                        flow (ps)  sign-off (ps)  sign-off - flow
===========  ==============================================================  =========  =============  ===============
scan_in[0]   ``u_lane0_tracker.generation[669]$_SDFFE_PP0P_/SI``             +55.2      +58.0          +2.8
scan_in[1]   ``u_lane0_tracker.u_order.g_entry[4].u_entry.q[5]$_DFF_P_/SI``  +41.3      +44.3          +3.0
scan_in[2]   ``u_lane0_tracker.unsent[103]$_SDFF_PP0_/SI``                   +61.7      +65.0          +3.3
scan_in[3]   ``u_replica_steer.counts[13]$_DFF_P_/SI``                       +53.0      +56.6          +3.6
scan_in[4]   ``u_replica_steer.record_context[155]$_DFF_P_/SI``              +26.4      +29.3          +2.8
scan_in[5]   ``u_lane1_tracker.generation[687]$_SDFFE_PP0P_/SI``             +31.1      +32.7          +1.6
scan_in[6]   ``u_lane1_tracker.remote_error[81]$_DFFE_PP_/SI``               +94.6      +96.6          +2.0
scan_in[7]   ``u_lane1_tracker.unsent[90]$_SDFF_PP0_/SI``                    +52.8      +57.1          +4.3
scan_in[8]   ``u_lane0_placement.described_generation[3]$_DFF_P_/SI``        +98.0      +101.7         +3.7
scan_in[9]   ``u_egress_xbar.rows[794]$_DFFE_PP_/SI``                        +51.5      +58.0          +6.6
scan_in[10]  ``u_egress_xbar.rows[1136]$_DFFE_PP_/SI``                       +71.0      +76.4          +5.4
scan_in[11]  ``u_lane0_placement.placed[53]$_DFF_P_/SI``                     +47.9      +55.8          +7.9
scan_in[12]  ``u_config.u_read_data.q[43]$_SDFF_PP0_/SI``                    +29.6      +37.2          +7.7
scan_in[13]  ``u_lane1_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/SI``         +27.5      +35.5          +8.0
scan_in[14]  ``u_egress_xbar.queues[159]$_DFFE_PP_/SI``                      +66.7      +72.7          +6.0
scan_in[15]  ``u_egress_xbar.g_stream[1].u_port_copy.q[49]$_DFF_P_/SI``      +72.4      +77.8          +5.4
===========  ==============================================================  =========  =============  ===============

Only the shift-mode scan inputs were a fault of the flow. In every other class the flow is the more pessimistic
timer, by about 6 ps on register setup and by 45 ps on output setup; outputs and macros then take repair that
sign-off does not need, which we list and have not traced further.
