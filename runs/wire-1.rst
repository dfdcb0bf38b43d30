wire-1: routed wire by net class
================================

Sign-off measured 22.6% more routed wire on final-6 than on release 1.0, 1,212,394 um in signoff-7 against 989,017 um
in signoff-4, on a die 1% larger. To see where the extra wire lies, ``make wire-classes`` (commit c505158) sums the
routed wire of each net by the class of its driver. We ran it on three layouts: release 1.0 rebuilt at 4000a85
(``make final THREADS=4``), final-5 rebuilt at ddf2129 (DEF sum b9bcdd6e as in final-5) and final-6.

=====================  ================  ================  ================
routed wire (um)       release 1.0       final-5           final-6
=====================  ================  ================  ================
logic nets             851,086           1,048,844         1,028,390
clock nets             23,908            63,536            67,732
hold-buffer nets       4,396             7,968             5,820
total                  990,557           1,221,157         1,214,079
=====================  ================  ================  ================

The longer wire came with final-5, which brought the register clock gates and the lane guides, and not with the
packed arrays of final-6, which has as much wire as final-5. Most of it is in logic nets, with about 40,000 um more on
clock nets, where each gate drives a subtree of its own. Since final-6 has about seven times final-5's global-route
overflow on the same amount of wire, that overflow comes from where its placement puts the wire, not from more of it.
The script's totals differ slightly from sign-off's wire figures.

This run did not separate whether the lane guides or the gates' enables lengthen the logic nets. Run nofence-1 later
placed final-6's netlist without the lane fences, and its placement HPWL was 6.4% shorter (``nofence-1.rst``).
