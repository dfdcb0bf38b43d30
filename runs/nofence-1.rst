nofence-1: final-6 without the lane fences
==========================================

The first placement of final-6 fences each lane's units into its band along its macro row, and final-6's global route
runs over the reduced capacity (25% held back) on 2,845 GCell edges before setup repair, about seven times final-5's.
To see how much of that the fences cause, we placed and routed final-6's netlist without them. The run used commit
441ca68 in a scratch copy of the tree, with the two lines of ``flow/place.tcl`` that place and remove the lane fences
taken out, and the synthesis and floorplan of final-6. It ran placement, the clock tree and routing
(``flow/place.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``) at 8 threads.

Without the fences the global route ran over the reduced capacity on 408 edges before setup repair and 238 after,
none over the full capacity, and detailed routing ended with no violation. The flow's setup at global route was
+10.9 ps with no negative total, where final-6 had -6.1 ps. Hold at global route, before hold repair, was +10.6 ps in
func and -66.1 ps in shift at FF.

=========================================  =====================  =====================  =====================
figure                                     release 1.0            final-6 (fences)       nofence-1
=========================================  =====================  =====================  =====================
placement HPWL, first placement            684,540 um             973,016 um             813,883 um
placement HPWL, timing-driven placement    876,621 um             1,042,391 um           975,856 um
GR edges over the reduced capacity,                               2,845 and 3,683        408 and 238
before and after setup repair
flow setup at global route (func, SS)                             -6.1 ps                +10.9 ps
detailed-route violations                                         0                      0
=========================================  =====================  =====================  =====================

So the lane fences cause most of final-6's overflow and 6.4% of its placement HPWL. But without them both trackers
lie in the north half (``images/nofence-1-placement.png``), lane 0's away from its macro row at the south edge, and
the crossbar and replica steering take the south. Those are the places that the design review's floorplan finding
rejected, so the fences give the places that the data flow asks for and cost the overflow. Places at less cost
change the signed-off layout and are left to the next layout job. Even without fences 238 edges stay over, so the
strict form of the finding needs another fix as well (``congestion-1.rst``).

Our first reading, before the placement was drawn, was that the next layout should drop the fences or narrow them to
the trackers. The picture showed that dropping them loses the trackers' places.

The run stopped after the route stage. The later stages of the flow, sign-off and the project checks did not run on
this layout, and it stayed in the scratch copy.
