final-4: the frozen 16-entry RTL, layout of release 1.0
=======================================================

The layout of the RTL frozen at 6d147a4, built with the flow of 6bbe26f. Sign-off judged it in signoff-4, and the
release run release-1 rebuilt it from a clean checkout with the same routed DEF, netlist and chain file.

Two changes came after the first freeze, each with its written reason. The range table went from 24 to 16 entries,
because synthesis gave about twice the planned cells and 16, the lowest count that the interface allows, comes
nearest the plan. Synthesis then gave 101,845 cells and 14,455 registers, against 103,662 and 14,767 with 24
entries (synth-3 at 9e081b2). The tracker's protocol assertion and the crossbar's credit assertion judged
random start states before the reset had acted, and both now wait until the reset has been seen.

With every flop taken as its scan twin the standard cells of the frozen netlist take 14,089.5 um2. Together with the
2,098.2 um2 of macros and 142.4 um2 of taps, 52% utilization at a height of 1.4 times the width gave 149.688 x
209.520 um, which is 52.07% full once rounded to whole steps. After placement, repair, the clock tree and hold
repair the cells filled 56% of it (17,410 um2).

Placement
---------

The placer had no guides in this flow. In the placement picture (``images/final-4-placement.png``) the two trackers
fill the south half and the middle of the die, the crossbar lies in the north-east next to the egress pins, and
replica steering lies in the north-west. Lane 1's tracker lies south-east of the keep-out, away from its context
regfiles at the north edge, and the one cluster of global-route overflow (845 GCells over the reduced capacity,
``images/final-4-congestion.png``) lies on it. The global route ran over the reduced capacity on 1,015 GCell edges,
all with free tracks, and detailed routing ended with no violation. The lane guides that the placement stage has
used since final-5 answer this (``final-5.rst``).

IR of both loads
----------------

The worst row of ``make ir-loads`` was the functional peak on VSS at SS, 14.6 mV or 2.32% at 1.25 times, with the
worst pin of both rails under lane 0's descriptor SRAM. In the functional map (``images/final-4-ir-func.png``, the
shift map beside it) the VSS drop is largest along the south edge, under lane 0's macro row, and along the east edge.
The die was 149.688 um wide, so the VSS bump column at x = 150 um fell outside it and the east edge drew from the
column at x = 100 um. The block had 12 VDD bumps and only 8 VSS bumps.

In the functional activity of release 1.0, 1,642 register bits in 36 banks hold no known value over the bench's
window, and the IR check of release 1.0 (checks-4, release-1) counted them as still. Run base-1 (the layout of release 1.0 rebuilt at f180f1c) gave them
their bank's toggle rate, as the plan's IR budget now does. The registers then toggle 0.059 times a cycle on
average, and the drops moved by no more than 0.02 percentage points, the worst staying at 2.32%.

==========================================  ==========================  ==========================
figure                                      final-4 (release 1.0)       final-6 (release 1.1)
==========================================  ==========================  ==========================
RTL                                         6d147a4                     4e5e64b
cells at synthesis                          101,845                     101,690
outline                                     149.688 x 209.520 um        150.336 x 210.600 um
                                            (31,362.6 um2, 1.3997)      (31,660.8 um2, 1.4009)
cells after hold repair                     56% (17,410 um2)            57% (18,202 um2)
lane 1's tracker                            south-east of the keep-out  north band, along its
                                                                        macro row
GR edges over the reduced capacity          1,015                       2,845 before repair
bumps inside the outline, VDD and VSS       12 and 8                    12 and 12
worst IR, both loads at 1.25 times          2.32% (VSS, SS)             2.51% (VSS, SS)
==========================================  ==========================  ==========================

The heat maps of final-6 were drawn in run checks-7 and not committed, so the committed IR maps are still this
layout's.
