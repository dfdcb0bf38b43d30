rows-1 to rows-16: macro rows judged at global route
====================================================

The release 1.1 review found 81% of final-6's global-route overflow over or beside the two node-group SRAMs, which
stood between each tracker and its context register files. We placed the synthesized netlist of 4e5e64b with each
candidate row, built its clock tree and routed it globally with the route stage's setup and hold repair
(``make global-route LAYOUT_VARIANT=flow/variants/NAME.tcl``), four threads a run, three runs side by side. The
figures are the GCell edges over the reduced capacity (25% held back, as in release 1.1) before and after that repair,
the flow's setup WNS at SS after it and the placement's HPWL after detailed placement.

The runs were made from the working tree on 2026-12-24 between 15:20 and 16:30, while the flow was changing. All have
the shift-mode fix of f329e9d. Runs rows-4 and later also have the spare cells, and rows-10 to rows-12 the functional
mode split by corner. Runs rows-1 to rows-3 have no spare cells. The placer's seed changes the counts far more than
these differences do.

.. list-table::
   :header-rows: 1

   * - run
     - row or change (variant file)
     - seed
     - edges over, before repair
     - after repair
     - setup WNS (ps)
     - HPWL (um)
   * - rows-1
     - release 1.1 rows (``release_1_1_rows``)
     - 1
     - 3,123
     - 3,541
     - -1.63
     - 1,040,703
   * - rows-2
     - node group at the west end facing east, context words facing east (``node_group_west``)
     - 1
     - 245
     - 133
     - -0.23
     - 1,006,165
   * - rows-3
     - node group east of the descriptors facing west (``node_group_middle``)
     - 1
     - 2,773
     - 3,738
     - +2.78
     - 1,080,379
   * - rows-4
     - rows-2 without the lane fences (``node_group_west_nofence``)
     - 1
     - 913
     - 590
     - +12.16
     - 967,149
   * - rows-5
     - rows-2 with the context words moved east (``node_group_west_context_east``)
     - 1
     - 704
     - 714
     - +12.62
     - 1,002,425
   * - rows-6
     - rows-2 with the context words facing west at the east edge, egress pins clear of them
       (``node_group_west_context_east_end``)
     - 1
     - 446
     - 285
     - +10.69
     - 987,143
   * - rows-7
     - rows-2 with the context words facing west, word 0 first (``node_group_west_context_west_facing``)
     - 1, 2, 3
     - 165, 1,236, 789
     - 55, 1,154, 442
     - +8.34, +13.49, +0.56
     - 1,009,764, 1,003,736, 1,002,939
   * - rows-8
     - rows-7 with a 3 um soft blockage in front of the context words' pins
       (``node_group_west_context_west_facing_clear3.0``)
     - 1
     - 2,241
     - 1,517
     - +10.87
     - 1,001,532
   * - rows-9
     - rows-7 with a 6 um soft blockage (``node_group_west_context_west_facing_clear6.0``)
     - 1
     - 1,260
     - 1,320
     - +5.13
     - 1,001,696
   * - rows-10
     - rows-7 with word 1 first, the chosen row (``flow/settings.tcl``)
     - 1, 2
     - 304, 650
     - 191, 363
     - +0.29, +11.21
     - 1,013,469, 1,008,102
   * - rows-11
     - rows-10 with the placer aiming at 90% of the reduced capacity (``place_routing_target 0.9``)
     - 1, 2
     - 435, 623
     - 396, 541
     - -0.41, +8.03
     - 1,024,264, 1,012,770
   * - rows-12
     - rows-10 with lane bands of 38% (``lane_bands``)
     - 1, 2
     - 751, 1,386
     - 340, 1,161
     - +10.98, +3.78
     - 1,022,805, 1,011,631

   * - rows-13
     - rows-10 without the lane fences, flow of e1b7d34 (``lane_bands {}``)
     - 1, 2
     - 1,265, 1,209
     - 1,027, 1,030
     - +13.05, +9.35
     - 992,936, 996,649
   * - rows-14
     - rows-10 again, flow of e1b7d34 (chains ordered by clock gate, spare flops clocked)
     - 1, 2, 3
     - 2,086, 889, 995
     - 1,571, 590, 639
     - +10.34, +8.65, +7.39
     - 1,049,229, 1,028,493, 1,019,877
   * - rows-15
     - rows-2 again, flow of e1b7d34, clusters allowed 1.5 pitches from their points (``node_group_west``)
     - 1, 2, 3
     - 1,288, 2,111, 3,146
     - 1,170, 2,715, 3,160
     - +3.32, +11.78, +10.29
     - 1,038,656, 1,030,260, 1,031,045
   * - rows-16
     - rows-10 with the chains walked to the nearest flop, 4 um for a change of gate (the flow of final-8)
     - 2, 3
     - 477, 529
     - 281, 345
     - +10.63, +11.11
     - 

rows-11 and rows-12 set the two settings named in a variant file beside the chosen row. rows-13 to rows-16 ran from a
worktree of e1b7d34, rows-16 with the walk of the working tree copied in, at four threads (rows-16 at two). Where the overflow lies, by
site (``images/rows-N-congestion-sites.txt``):

* rows-1: 2,337 of 3,048 GCells over or within 20 um of the node-group SRAMs, as in final-6.
* rows-2: 101 of 128 over the context register files, which face east, so that the tracker's wires to their pins
  cross them on M6.
* rows-7 and rows-10: along the west (pin) edges of the register files, where 210 pins enter GCells that the file
  half covers, and, in the seeds with the most, in lane 1's tracker band north of the keep-out.

With the same flow and three seeds, the chosen row averages 1,323 edges before repair and 933 after (rows-14), and the
row with the register files facing east 2,182 and 2,348 (rows-15), so the choice holds. Without the fences the chosen
row averages 1,237 and 1,029 (rows-13) for 4% less placement wire, but lane 0's tracker then lies in the north-east,
next to lane 1's register files and away from its own, so the fences stay.

Ordering the chains by clock gate alone (stitch-1, rows-14) doubled the wire between chain flops, from about 32,000
to 70,000 um, in the trackers' crowded bands, and rows-14 ran over the reduced capacity on 889 to 2,086 edges where
rows-10 had 304 and 650. The chains now walk to the nearest flop, a flop behind another gate counting 4 um farther:
31,022 um between flops, and 477 and 529 edges with seeds 2 and 3 (rows-16), 293 and 197 in final-8.

The pictures of rows-1, rows-2, rows-3, rows-7 and rows-10 (seed 1) are ``images/rows-N-placement.png`` and
``images/rows-N-congestion.png``. The soft blockages of rows-8 and rows-9 move the tracker's cells and its crowding
elsewhere, and none of the three placement changes lowers the count. The chosen row is the one with the lowest mean.

Two runs took a row through to the final layout:

* spares-1: rows-2 with the spare cells, the release 1.1 scan order and 10 ps of hold margin. Global route 226 and 184
  edges, detailed route clean, flow setup +20.65 ps and hold +12.69 ps at the end, 7,488 hold buffers (3.01% of cell
  area), 1,169,428 um of routed wire. Of the hold buffers, 4,468 pad scan paths into ``SI`` pins. Sign-off's size,
  placement, structure, equiv and slack checks passed on it (``signoff run --only``, out of tree). Its electrical
  check failed on one pin, a repair buffer's input at 0.328 ns of slew against 0.32 at SS, which the flow read under
  the limit. The flow now times slew against 300 ps.
* stitch-1: rows-7 with the chains walked by clock gate and 5 ps of hold margin. Global route 2,247 and 1,259 edges,
  detailed route clean with the register files facing west, flow setup +20.99 ps and hold +11.83 ps, 4,896 hold
  buffers (2.22%), 1,178,329 um of routed wire. Hold buffers on scan paths fell to 329. The chains' wire between
  flops doubled, from 32,362 to 70,188 um.
