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

The Makefile builds every view from the routed block.

=====================  ==========================================================================
view                   notes
=====================  ==========================================================================
GDS                    merged with the kit's cells, with the register-file macros left empty as the kit has no layout for them
LEF                    outline, pins on M4 and M6, obstructions, with M1 to M4 open over the keep-out for the monitor
Liberty                one file per sign-off corner, from the routed block's timing
netlist                scan-inserted, with the chains stitched
SPEF                   extracted from the routed block
SDC                    one file per mode (``func``, ``shift``, ``capture``)
chain and group files  as above
=====================  ==========================================================================

The block is not signed off yet.
