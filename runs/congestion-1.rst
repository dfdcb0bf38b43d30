congestion-1: where final-6's global-route overflow lies
========================================================

Run nofence-1 showed that the lane fences cause most of final-6's global-route overflow, but 238 edges stayed over
without them, so we needed to know where the overflow lies. At commit 9a07efa the congestion picture also writes the
GCells over capacity by direction and by the nearest macro. We ran it on the route stage of final-6 as rebuilt at
0224e12::

    make build/fmr/pictures/congestion.png LAYOUT_RUN=final-6

The same commit makes the picture scripts exit with status 1 on a bad DEF or congestion report. Before it, KLayout
ended them with status 0 on an exit message, so a bad input left no picture and no error.

The route stage's congestion report of final-6 holds 3,167 GCells over the reduced capacity (its log counts 3,683
edges after setup repair), 2,728 of them horizontal. The table of sites (``images/final-6-congestion-sites.txt``):

==========  =========================================  ======
direction   site                                       GCells
==========  =========================================  ======
horizontal  over ``fakeram7_256x32``                   1,101
horizontal  within 20 um of ``fakeram7_256x32``        1,178
vertical    within 20 um of ``fakeram7_256x32``        276
horizontal  over ``fakeregfile_128x64``                22
horizontal  within 20 um of ``fakeregfile_128x64``     27
horizontal  within 20 um of ``fakeram_32x46``          1
horizontal  elsewhere                                  399
vertical    elsewhere                                  163
total                                                  3,167
==========  =========================================  ======

So 2,555 GCells (81%) lie over or within 20 um of the two node-group SRAMs, 50 over or near the context regfiles and
one near a descriptor SRAM. The final-6 record read its congestion map as two columns over the descriptor SRAMs of
each lane, and this count replaces that reading.

The node-group SRAM is 42 um tall and blocks M1 to M4, so across its width only M6 carries wires east to west. Each
tracker, fenced into the band of its macro row, spreads on both sides of that SRAM and sends its traffic to the
context regfiles and the crossbar in the east over or around it. The next layout has to take that traffic off the
node-group SRAM. A tracker holds about a third of the cells and does not fit into its band east of the SRAM, so a
fence alone would have to reach into the middle band over the SRAM's columns. The other way is a macro row in which
the node-group SRAM does not stand between a tracker and its regfiles. That moves a macro from the place that the
architecture gives it and needs that document changed first. Neither had been tried at the time of this run.

The run only reads the route stage's report of final-6 and changes no layout.
