fmr integration notes
=====================

``fmr`` is one flat hard block with ten SRAM macros inside. It is fed from chip bumps directly over it and leaves a
hole in its lower metal for the chip's voltage and process monitor. The ports and their behaviour are in the
interface document, and the floorplan and power grid in the plan. These notes list what the chip has to provide and
what it gets.

Pins
----

All pins sit on M4 and M6 along the west and east edges. The block uses M1 to M7 for signals and M8 and M9 for its
power mesh.

====  ===========================================================  ========================
edge  ports                                                        position
====  ===========================================================  ========================
west  ``req0_*``, ``cpl0_*``                                       south part of the edge
west  ``clk``, ``rst_n``, ``test_clk``, ``test_rst_n``,            middle of the edge
      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
      ``test_phase``
west  ``req1_*``, ``cpl1_*``                                       north part of the edge
east  ``egr0_*`` to ``egr3_*`` with ``ack0_*`` to ``ack3_*``       stream 0 south to stream 3 north
====  ===========================================================  ========================

The host interface therefore sits to the west of the block and the transport engines to the east. The LEF gives the
exact pin shapes.

Clocks
------

==============  ===========  ==============================================================================
clock           period       notes
==============  ===========  ==============================================================================
``clk``         1.0 ns       every functional register, on four balanced trees behind the group clock muxes
``test_clk``    2.5 ns       from the chip's test controller, asynchronous to ``clk``
==============  ===========  ==============================================================================

``test_clk`` drives only the group clock generator. With ``test_mode`` high the four scan groups take their clocks
from the generator, and the generator's phase is given on ``test_phase``, timed on ``test_clk``. The test controller
must change ``test_mode`` and ``scan_en`` only while ``test_clk`` is stopped low, and ``clk`` must be stopped while
``test_mode`` changes, because the group clock muxes are not glitch-free. In functional use the chip ties or holds
``test_mode`` and ``scan_en`` low. ``test_clk`` may then run or stop, and ``test_rst_n`` has no effect.

Port timing
-----------

The budgets below are the outside share of the 1.0 ns period, counted from the block's mean clock arrival at its port
registers. Every input goes straight to a register and every output comes straight from one. Minimum delays are 0.

===========================  ============  ===========================================
ports                        clock         outside delay, input and output
===========================  ============  ===========================================
``req0_*``, ``req1_*``       ``clk``       400 ps
``cpl0_*``, ``cpl1_*``       ``clk``       400 ps
``egr0_*`` to ``egr3_*``     ``clk``       550 ps
``ack0_*`` to ``ack3_*``     ``clk``       500 ps
``scan_in``, ``scan_out``    group clock   4 ns, 40% of the 10 ns period
``test_phase``               ``test_clk``  1 ns, 40% of the 2.5 ns period
===========================  ============  ===========================================

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

Reset
-----

* ``rst_n`` is active low and may be asserted asynchronously. The block synchronizes it on ``clk``, so ``clk`` must
  run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 3 cycles of ``clk``.
* After ``rst_n`` rises the block drops every ack and holds ``req0_tready`` and ``req1_tready`` low for 768 cycles,
  so that no ack from before the reset meets a new request. The transport engines may keep answering during that
  time.
* The SRAM tables keep their contents through ``rst_n`` and the range valid bits do not, so software rewrites the
  range table after a reset.
* ``test_rst_n`` is active low and synchronous to ``test_clk``. It resets only the group clock generator and must be
  low for at least one rising edge of ``test_clk``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh that the bumps land on. Each rail needs
bumps on a 50 um pitch over the block, at these offsets from the block's origin:

======  ==========================================
rail    bump centres (um), i, j = 0, 1, 2, ...
======  ==========================================
VDD     (25 + 50 i, 25 + 50 j)
VSS     (50 + 50 i, 50 + 50 j)
======  ==========================================

Every bump inside the outline is used. The block's static IR drop budget is 3% per rail at 1.25 times its load,
counted from the bumps down. Drop in the package and above the bumps is the chip's and comes on top.

Keep-out for the monitor
------------------------

A 25 um square for the chip's voltage and process monitor is centred at 40% of the block's width from the west edge
and 60% of its height from the south edge. With a 2 um halo the block keeps a 29 um square free of cells, of signal
routing on M1 to M4 and of power grid shapes on M1 to M4. The block's M5 to M9 straps pass over it. The monitor's
own supply and signal connections are the chip's.

Scan
----

* 16 chains in four groups, chain ``c`` in group ``c / 4``. ``scan_in[c]`` and ``scan_out[c]`` belong to chain
  ``c`` and are timed against its group clock.
* All chains are within 5% of one length. A load or an unload of chains of length L takes 4 L cycles of
  ``test_clk``, and the interface document gives the full edge counts with the start-up after ``test_rst_n``.
* A lockup latch sits at every crossing between groups. The SRAM outputs read 0 during shift.
* The chain file lists, for each chain, its flops in shift order with the group and clock of each. The group file
  lists the flops of each group. Both are written by the scan stitch after placement (``build/fmr/scan/chains.txt``
  and ``build/fmr/scan/groups.txt``).

Hand-off views
--------------

``make handoff`` builds every view from the routed database into ``build/fmr/handoff/``. The text views are also
committed in ``views/``, and sign-off checks that they equal the ones just built. After a change of the layout or the
constraints, ``make handoff-views`` copies the new ones there.

========================================================  =======  ======================================================================
file                                                      view     contents
========================================================  =======  ======================================================================
``fmr.gds``                                               GDS      the merged layout that sign-off's DRC and LVS judge, with the register-file macros left empty as the kit has no layout for them
``fmr.lef``                                               LEF      outline, each signal pin on its layer and edge, ``VDD`` and ``VSS`` on the M8 and M9 straps where the bumps land, and obstructions on M1 to M7, with M1 to M4 open over the monitor's keep-out
``fmr_ss.lib``, ``fmr_tt.lib``, ``fmr_ff.lib``            Liberty  timing model of the routed block at each sign-off corner, all three modes in one file
``fmr.v``                                                 netlist  the scan-inserted netlist written with the routed database, chains stitched and lockup latches in
``fmr.spef``                                              SPEF     parasitics of the routed block
``fmr_func.sdc``, ``fmr_shift.sdc``, ``fmr_capture.sdc``  SDC      constraints of each mode, flat
``fmr_chains.*``, ``fmr_groups.*``                        scan     chain and group files, as above
========================================================  =======  ======================================================================

The kit has one set of extraction rules, which sign-off uses at the slow, typical and fast corners alike, so there is
one SPEF for all three.

The SDC files are the mode constraints as the chip reads them. Each constraint is one command with its objects by
name, the common part is written into every file, and the reference register of each port budget is resolved on the
routed clock tree. Every exception keeps its reason as the comment above it. The inputs' driving cell is left out,
because the chip's own drivers take its place. The clocks are propagated.

Each Liberty file is written with only its corner's libraries loaded, from the three hand-off SDC files and the
routed parasitics. It holds the arcs of all three modes, each tagged with its mode by the cell's ``mode_definition``
(``fmr_mode``: ``func``, ``shift`` and ``capture``, told apart by ``test_mode`` and ``scan_en``). A timer that
ignores Liberty modes applies all the arcs at once, which is pessimistic. We did not merge the modes into one SDC,
because the shift mode's bounds on the held functional inputs would then also relax their functional paths. Note the
following when using the models:

* Functional arcs stand against ``clk``. The group clocks are generated inside the block, so the shift and capture
  arcs stand against ``test_clk``. The mode's SDC gives the edges of ``test_clk`` that make each group clock.
* The models carry the block's derates in their setup and hold checks but not in their delay arcs, which take the
  chip's own derates.
* Exceptions with ``-to`` are left out of the models. The hold check from ``rst_n`` in capture mode is therefore
  tighter than in the block.
* Where an arc has two timing groups, the one with an ``sdf_cond`` holds the early times.

``make handoff-check`` loads the views on their own and holds them against the routed block:

* The netlist has the same SHA-256 sum as the one written with the routed database.
* The LEF has the block's outline, every port with its direction on M4 or M6 at the west or east edge, ``VDD``
  and ``VSS`` on M8 and M9, M5 to M7 obstructed over the whole block, and M1 to M4 over all of it but the keep-out,
  whose box is read from the routed database.
* Each Liberty file loads with cell ``fmr`` and every port.
* At SS the block is instantiated from its model and timed under the functional SDC, with every port budget set to
  zero at the port. Each port's worst setup and hold slack must come within 10 ps (1% of the ``clk`` period) of the
  same run on the routed database. Ports under an exception or budgeted against ``test_clk`` (``rst_n``,
  ``test_rst_n``, ``test_phase``) are left out, and the check lists them.

``make handoff-check-broken`` runs the check on a copy whose SS Liberty has every table value of ``req0_tvalid`` set
to 900 ps (``tests/cases/handoff_broken_arc.sed``), and passes only if the check fails on that port.

The block is not signed off yet.
