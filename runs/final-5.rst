final-5: the gated RTL on the guided floorplan
==============================================

The first layout of the clock-gated RTL (379 new gates) with the lane guides and the monitor's access, built with
``make final THREADS=8`` at ddf2129 and again with ``THREADS=10`` after the merge of the style branch, which changed
scripts of the stages without changing what they do. Both builds gave the same final DEF and netlist (SHA-256
b9bcdd6e... and 03cf000f...).

=========================  ==========================  ==========================
figure                     release 1.0 (final-4)       final-5
=========================  ==========================  ==========================
cells at synthesis         101,845                     103,052
cell area at synthesis     15,071.7 um2                15,294.5 um2
outline                    149.688 x 209.520 um        150.768 x 210.600 um
                           (31,362.6 um2, 1.3997)      (31,751.7 um2, 1.3968)
clock gates                18                          397
GR edges over the reduced  1,015                       418 before repair
capacity
sign-off setup, SS         +20.2 ps                    +10.2 ps (scan input to SI)
sign-off hold, FF          +13.5 ps                    +13.5 ps
power, triple write        59.88 mW                    45.02 mW (power-2)
=========================  ==========================  ==========================

Sign-off's slack and electrical checks ran alone (``--only slack,electrical``, 20 minutes) and passed, 54 of 54 and
19 of 19. The whole sign-off has not run on this layout yet.

The flow's own timer disagrees with sign-off on the scan input paths. At the end of the ECO stage it read -39.5 ps of
shift hold at FF on 14 chain heads and +1.5 ps of func setup at SS on the same ``scan_in`` to ``SI`` paths, where
sign-off reads +14.0 ps and +10.2 ps. The input budgets count from the chosen reference register's clock arrival.
In the flow's session, which holds the func and shift modes with several corners, that reference came out at 45.7 ps
in shift at FF while the chain heads, behind their slot gates, are clocked at 260 ps, so the repair padded these paths
with up to five hold cells each, which then set the func setup. Sign-off times one corner at a time and finds the
reference near the registers' mean. The hold buffers doubled to 7,355 as a result. We have not yet changed the flow
for this.

The global route still runs over the reduced capacity (25% held back) in 418 GCell edges by 426 tracks before setup
repair and 364 edges by 368 tracks after it, all with free tracks, mostly in the trackers' bands
(``images/final-5-congestion.png``). Detailed routing ended with no violation. In the trials on release 1.0's
netlist the same floorplan gave 176 to 465 such edges against 1,015 in final-4.

The floorplan check of run checks-6 found the outline 52.10% full, and after placement, repair, the clock tree and
hold repair the cells fill 58% of it (18,439 um2, against 56% in final-4). The worst IR row of both loads at 1.25
times is 2.52% (VSS, func at SS, checks-6).

Floorplan trials
----------------

The guided floorplan came from the trials exp-guides-1 to -7 on release 1.0's netlist, after final-4's placement had
left lane 1's tracker south-east of the keep-out, away from its context regfiles (``final-4.rst``). They routed
globally and in detail, and their global route ran over the reduced capacity on 484, 305, 465, 275, 176 and 222
edges, against 1,015 in final-4's flow, with the flow's setup at global route between +9.9 and +11.6 ps.

* The lane guides went in first.
* The monitor's first corridor took M5 to M7. It also blocked the block's M6 wires across it and left a column of
  crowded GCells over lane 1's tracker, so the corridor was cut down to M7 alone.
* A target density of 0.62 left the trackers' slot logic crowded enough that global routing ran over the reserved
  capacity in their bands, and 0.56 with routability-driven placement halved that.
* Partial blockages at the macro ends moved the crowding into the trackers and were dropped.

Mutants of the gated RTL
------------------------

The units' and the tracker's own mutant runs on this RTL caught 26 and 27 of 30 (at least 26 needed) and 17 of 20
in control logic (at least 14), against 29 of 30 in release 1.0. The survivors were a crossbar queue gate's enable
stuck at 1 and a tracker slot gate's scan input inverted (both only cost power), a write-pointer bit behind a closed
queue gate, three terms of the crossbar's copy selection, and mutants in the descriptor SRAM wrapper and the test
clock generator. The bench is locked, so no test was added for them. On final-6's RTL sign-off's mutant check
(signoff-7) caught 30 of 30 and 16 of 20 in control logic.
