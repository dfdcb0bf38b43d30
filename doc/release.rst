fmr releases
============

Release 1.2
-----------

Release 1.2 of ``fmr`` is commit ``20e32a77c35659580e805a471498cd359138e795`` (``20e32a7``). It repairs the
completion tracker, with no change at the ports: completions and expiries are served in the order in which their
slots became ready, the quiet time after ``rst_n`` covers the longest ack time that the engines may still be
answering within (2,304 cycles, so ``reqN_tready`` first rises at r + 2,308), a timed-out read's reissue is no longer
starved by new requests, and the capture-mode hold check from ``rst_n`` into the reset synchronizer's first stage is
timed and met with no exception. Its layout is final-10, a new run of the whole flow from the RTL and flow inputs of
1482097, whose scripted last stage repairs hold on the routed database; no ECO outside the flow and no metal-only
change was made. The commits after the release commit add this note, the records
of runs in ``runs/`` and the README's status; none changes the RTL, the bench, the constraints, the layout's scripts
or their results.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

Run release-3 started from a fresh clone of the release commit, with an empty ``build/`` folder, an empty HOME and
a copy of the locked files beside the clone, and ran one command::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

That command synthesized the RTL, ran the whole layout flow to the merged GDS, wrote the bump feed points and built
every hand-off view, and then ran ``signoff run signoff/fmr.toml -j 2 --release`` and the project's own checks. It
began at 10:40:14. Synthesis ended at 10:40:39 and the merged GDS was written at 10:53:23. The sign-off command ran
from 10:58:11 to 15:20:13 (4 h 22 min), and the project checks ended at 15:41:29; the command exited 0. The CI
run ci-15 ran beside it from 11:07:40 to 11:27:38. The machine's used memory peaked at 23.1 GB of 47 GB at 12:07:12
in the samples taken every 30 seconds (``memory peak:`` line of the run). The sign-off command ended with this
verdict line::

    SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check compared the clone with the locked files beside it and passed. The record check compared the run's 23
main figures with ``runs/signoff.csv``, which signoff-8 wrote, and passed. The figures equal those of signoff-8: 39.27
mW, setup +30.508 ps (func, SS), hold +12.267 ps (FF), die 31,960.3 um2, 105,519 cells in sign-off's count, 1,156,221
um of wire, port registers within 18.4 ps. The routed DEF and the final netlist have the same SHA-256 sums as those of
final-10 (b2631791..., 6c5df650...). The project checks that followed passed, and each failed on its broken input:
floorplan 0 faults; hold-fix buffers 5,209, 2.14% of cell area; scan report and shift simulation pass, with 184
captured bits unknown, each traced to a macro's read data; four-state reset run with all 14 control bits known on the
RTL, the synthesized and the final netlist; IR worst 2.48% (func, VSS, SS, 1.25 times), shift at most 0.97%; SLVT 0 of
127,430 cells; read-back of the hand-off views within 5.21 ps; spare list 1,496 cells in 88 clusters.
``runs/release-3.rst`` holds the run's record.

Power
~~~~~

The triple-write power is 39.27 mW against 45.00 mW in release 1.1, with the same traffic. The bench waits out the
quiet time after power-on reset before it sends, so the workload lasts 7,629 cycles against 6,093, and sign-off
divides the workload's energy, 299.6 nJ against 274.2 nJ, by the longer time. The macros' internal energy, which
follows the traffic, is 126.5 nJ in both; the clock tree and registers draw in the quiet cycles too, and the design
has 1,814 more registers (``runs/power-5.rst``). The light load (latency run) moves the other way for the same
reason, 12.54 mW against 11.16 mW: its run lasts 2,734 ns against 1,198 ns, most of the added time quiet, and in
quiet cycles the larger clock tree and register set draw more than the old average.

Figures
~~~~~~~

From release-3, beside release-2; the project checks' figures are those of the same run, which equal checks-10:

=====================================  ==========================================  ==========================================
target                                 release-2 (1.1)                             release-3 (1.2)
=====================================  ==========================================  ==========================================
setup at SS, 1.0 GHz, every mode       worst +5.4 ps (func, scan input)            worst +30.5 ps (func)
hold, every mode and corner            worst +9.6 ps at FF                         worst +12.3 ps at FF, ``rst_n`` capture
                                                                                   hold included with no exception
power, triple-write, func, TT          45.0 mW over 6,093 ns                       39.3 mW over 7,629 ns (same traffic)
clocks at the port registers           within 24.9 ps of their mean (limit 50)     port skew 18.4 ps (limit 50)
throughput and latency (bench)         2.000, 4.000; 10 and 6 cycles               2.000, 4.000; 10 and 6 cycles
completion order, quiet time, reissue  not tested                                  ``completion_order``, ``stale_ack``,
                                                                                   ``reissue_starve`` pass
coverage, mutants                      99.81%, 98.48%; 30 of 30, control 16 of 20  99.82%, 98.54%; 30 of 30, control 16 of 20
cells at synthesis (sign-off count)    101,680                                     105,519
outline                                150.336 x 210.600 um, 31,661 um2, 52%       150.984 x 211.680 um, 31,960 um2, 54.3%
IR of both loads at 1.25 times         2.51% func, 1.01% shift                     2.48% func, 0.97% shift
hold buffers, SLVT                     2.66% of cell area; no SLVT                 2.14% of cell area; no SLVT
routed wire                            1,212,394 um                                1,156,221 um
spare cells                            none                                        1,496 cells in 88 clusters
=====================================  ==========================================  ==========================================

Known limits
~~~~~~~~~~~~

Each item below is also listed in the README's open items.

* Utilization. The locked die-area limit of 31,961 um2 was set from the release 1.1 netlist at 52%. The completion
  order adds 802 um2 of cells, so the outline stays at the limit (150.984 x 211.680 um) and the netlist fills 54.3%
  against the specification's 52% (pending row ``utilization``). 52% would need 33,399 um2.
* Global route, wire and hold buffers. The aims of the release 1.2 layout work beyond the specification's targets
  stay open: 899 and 750 GCell edges over the reduced capacity (``gr-reduced``), 1,156,221 um of routed wire against
  1,091,000 (``wire-routed``), hold buffers at 2.14% of cell area against 1.57% (``hold-share``). Detailed routing,
  DRC and LVS are clean.
* The flow's timer gives the ``scan_en`` buffer tree no slew, since the net is a constant in each of its modes; this
  layout has no slew over its limit by sign-off's electrical check.
* Mutants. The mutant check catches 30 of 30 and 16 of 20 control mutants; the four survivors (two terms of the
  crossbar's copy selection at line 328, one at line 338 and a tracker write-select bit at line 397) have no better
  test yet.
* The ``stale_ack`` test's second phase finds no new copy with the fields of an old one on this design, so only its
  replay of old acks during the quiet time and the rise of ``reqN_tready`` are exercised on it; it fails on a quiet
  time of 768 cycles.
* The interface's bound on working off a burst of k expiries (5k cycles) rests on gaps measured by a bench monitor,
  not on a proof.
* SRAM timing, the register-file macros' missing layout, static IR only, and what sign-off leaves out: as in release
  1.0 below; ``runs/release-3.rst`` lists the sign-off command's notes on this layout.
* Run time. A whole sign-off takes about 4 hours here at two tools at a time.

Release 1.1
-----------

Release 1.1 of ``fmr`` is commit ``f30ef547c8d75b9920041eb5442bd845c56e5f26`` (``f30ef54``). It gates the register clocks to cut power, with no
change at the ports, and fixes the findings of the review of release 1.0 that the README does not list as open. The
commits after it change the picture scripts' exit status on a bad input, this note, the README, the plan's words on
the global-route overflow, the pending row of that overflow and the records of runs in ``runs/``; none changes the
RTL, the constraints, the layout's scripts or their results.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

Run release-2 started from a fresh clone of the release commit, with an empty ``build/`` folder and an empty HOME,
and ran one command::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

That command synthesized the RTL, ran the whole layout flow to the merged GDS, wrote the bump feed points and built
every hand-off view, and then ran ``signoff run signoff/fmr.toml -j 2 --release`` (two tools at a time, the default
since release 1.0's review) and the project's own checks. It began at 09:23. Synthesis ended at 09:23:25, the merged GDS was written at 09:36:21 and the hand-off views by 09:40. The sign-off command ran from 09:40:50 to 13:40:52 (4 h 0 min), and the project checks ended at 13:51, 4 h 28 min after the start; the command exited 0. The CI run ci-11 ran beside it from 09:36 to 09:54.
The machine's used memory peaked at 19.5 GB of 47 GB at 10:18 in the samples taken every 30 seconds (``memory peak:`` line of the run). The sign-off command
ended with this verdict line::

    SIGNOFF PASS fmr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable because the clone had no copy of the locked files beside it; ``signoff lock`` in
the working repository passes. The record check compared the run's 23 main figures with ``runs/signoff.csv``, which
signoff-7 wrote, and passed. The figures equal those of signoff-7: 45.00 mW, setup +5.394 ps (func, SS), hold
+9.641 ps (FF), die 31,660.8 um2, 101,680 cells in sign-off's count, 1,212,394 um of wire, port registers within
24.9 ps. The routed DEF and the final netlist have the same SHA-256 sums as those of final-6 and signoff-7
(f94ebc3a..., 257592409a...). The project checks that followed passed, and each failed on its broken input.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check, triple-write workload, func mode, TT, and the same check on the latency run as the light
load, split by ``scripts/power_split.py`` from each run's per-instance table (runs power-1 on release 1.0 rebuilt at
f180f1c, signoff-7 and power-3 on the layout of this release), in mW:

====================  ===========  ===========  ==========  ==========
group                 write, 1.0   write, 1.1   light, 1.0  light, 1.1
====================  ===========  ===========  ==========  ==========
registers and gates   18.27        6.00         17.51       3.45
clock tree            8.79         4.58         8.79        3.66
logic                 8.01         9.49         0.16        0.19
macros                24.59        24.57        3.85        3.85
hold buffers          0.23         0.37         0.00        0.01
total                 59.88        45.00        30.32       11.15
====================  ===========  ===========  ==========  ==========

The write workload draws 24.9% less than release 1.0, under the aim of at most 47.9 mW, and the light load 63%
less. Registers and their clock tree fell from 27.1 to 10.6 mW on the write workload. The 379 clock gates and their
enables add logic, and the macros are unchanged.

Figures
~~~~~~~

From release-2, beside release-1:

=====================================  ==========================================  ==========================================
target                                 release-1 (1.0)                             release-2 (1.1)
=====================================  ==========================================  ==========================================
setup at SS, 1.0 GHz, every mode       worst +20.2 ps (func)                       worst +5.4 ps (func, scan input); functional +22.0 ps
hold, every mode and corner            worst +13.5 ps at FF                        worst +9.6 ps at FF
power, triple-write, func, TT          59.9 mW                                     45.0 mW
clocks at the port registers           within 11.5 ps of their mean                within 24.9 ps of their mean (limit 50)
throughput and latency (bench)         2.000, 4.000; 10 and 6 cycles               2.000, 4.000; 10 and 6 cycles
coverage, mutants                      99.59%, 98.08%; 29 of 30                    99.81%, 98.48%; 30 of 30, control 16 of 20
cells at synthesis (sign-off count)    101,835                                     101,680
outline                                149.688 x 209.520 um, 31,363 um2            150.336 x 210.600 um, 31,661 um2
IR of both loads at 1.25 times         2.32% func, 0.81% shift                     2.51% func, 1.01% shift
hold buffers, SLVT                     1.57% of cell area; no SLVT                 2.66% of cell area; no SLVT
=====================================  ==========================================  ==========================================

Known limits
~~~~~~~~~~~~

Each item below is also listed in the README's open items or in the integration notes.

* Global route. The global route of the layout runs over the capacity that the route stage holds for it (25% held
  back) on 2,845 GCell edges before setup repair, all with free tracks; detailed routing and sign-off's routing, DRC
  and LVS checks are clean. The review asked for a global route with no overflow before detailed routing, and this
  release does not meet that (pending row ``gr-reduced``). 81% of those GCells lie over or within 20 um of the
  node-group SRAMs (run congestion-1), which stand between each tracker's two halves and its context regfiles.
* Hold buffers. The flow pads the scan inputs of gated chain heads with hold buffers that sign-off does not need
  (6,135 buffers, 2.66% of cell area against 1.57% in release 1.0, limit 8%); the same buffers give the worst
  func setup end at SS, a scan input at +5.4 ps.
* Mutants. 30 of 30 and 16 of 20 in control logic are caught. The four control survivors are three terms of the
  crossbar's copy selection and a tracker write-select bit held at 1; the bench is locked, and their better tests
  wait for the next functional job.
* SRAM timing, the register-file macros' missing layout, static IR only, and what sign-off leaves out: as in release
  1.0 below; ``runs/signoff-7.rst`` lists the sign-off command's notes on this layout.
* Run time. A whole sign-off takes about 4 hours here at two tools at a time, most of it in the three
  constraint audits at SS, which run one after another.

Release 1.0
-----------

Release 1.0 of the far-memory address router block ``fmr`` is commit ``4000a850f9c24d8ca478300cc6388f44d0415c15``
(``4000a85``). A chip integrator takes the block from a checkout of that commit. The commits after it change only
this note, the README, the integration notes' line on the release and the records of runs in ``runs/``.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

Run release-1 started from a fresh clone of the release commit with an empty ``build/`` folder and an empty HOME, and
ran one command::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

That command synthesized the RTL, ran the whole layout flow to the merged GDS, wrote the bump feed points and built
every hand-off view, and then ran ``signoff run signoff/fmr.toml -j 3 --release`` and the project's own checks
(``make -k project-checks``). It began at 03:00 and took 185.5 minutes. The sign-off command ended with this
verdict line::

    SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks that followed it all passed, and each failed on its broken input (floorplan, hold-buffer
share, scan chains and shift simulation, four-state reset run, IR of both loads, SLVT share, read-back of the views,
sign-off excerpt). The command exited 0.

The release run compares its figures with the recorded run signoff-4 (``runs/signoff.csv``), and its record check
passed. The layout is the same as that of final-4, which signoff-4 judged. The routed DEF, the netlist and the chain
file of release-1 have the same SHA-256 sums as those of final-4. A reading of the two GDS files record by
record found the same 20,542,210 records, which differ only in the date fields of 218 library and cell header
records. That reading was made by a script outside the repository. Its committed successor, ``make gds-compare``,
was written after release-1 and has not been run on the GDS files of release-1 and final-4. On run base-1 (commit
f180f1c) it found the merged GDS equal to a second merge of the same DEF in all 20,542,210 records, dates aside, and
failed on a copy with one shape of the top cell moved by 10 database units (``make gds-compare-broken``). ``runs/release-1.rst`` holds the run's figures, and ``runs/runs.rst``
has its row.

Views
~~~~~

``make handoff`` (part of ``make signoff``) builds each view into ``build/fmr/handoff/``. The text views are committed
in ``views/``, and the sign-off run's rebuilt check found them equal to the views that it had just built.

.. list-table::
   :header-rows: 1

   * - file
     - committed
     - what it is for
   * - ``fmr.gds``
     - no, built
     - the merged layout for the chip's GDS; sign-off's DRC and LVS judged this layout
   * - ``fmr.lef``
     - ``views/fmr.lef``
     - placing and routing the block at the chip: outline, pins on M4 and M6 at the west and east edges, ``VDD`` and
       ``VSS`` on the M8 and M9 straps where the bumps land, obstructions on M1 to M7 with M1 to M4 open over the
       monitor's keep-out
   * - ``fmr_ss.lib``, ``fmr_tt.lib``, ``fmr_ff.lib``
     - ``views/``
     - the chip's timing at each sign-off corner: port arcs of the ``func``, ``shift`` and ``capture`` modes, pin
       capacitances, area and leakage
   * - ``fmr.v``
     - no, built
     - the chip's netlist and its scan: the scan-inserted netlist with the chains stitched and the lockup latches in
   * - ``fmr.spef``
     - no, built
     - flat timing of the chip with the block's parasitics (one RC corner, since the kit has one set of extraction
       rules)
   * - ``fmr_func.sdc``, ``fmr_shift.sdc``, ``fmr_capture.sdc``
     - ``views/``
     - the block's constraints of each mode as the chip reads them, with every exception and its reason
   * - ``fmr_chains.txt``, ``fmr_groups.txt``
     - ``views/``
     - the test controller and the pattern tools: each chain's ports, group, clock, length and flops in shift order, and
       each group's shift phase and edge counts

``make handoff-check`` reads the views back and compares them with the routed block. The integration notes describe
each view, its check and how to use it.

Figures
~~~~~~~

From release-1, each equal to the recorded run signoff-4:

=====================================  ===========================================================================
target                                 release-1
=====================================  ===========================================================================
setup at SS, 1.0 GHz, every mode       worst +20.2 ps (func; outputs +60.2 ps); shift +900 ps, capture +849 ps
hold, every mode and corner            worst +13.5 ps at FF
clocks at the port registers           within 11.5 ps of their mean (limit 50 ps); clock slew at most 27 ps
throughput and latency (bench)         2.000 requests and 4.000 write copies a cycle; 10 and 6 cycles
coverage, mutants                      lines 99.59%, branches 98.08%; 29 of 30 mutants caught
cells                                  101,845 at synthesis (sign-off counts 101,835); 114,795 placed
outline                                149.688 x 209.520 um, 31,363 um2, ratio 1.3997
power, IR                              59.9 mW at TT on the triple-write workload; VSS 1.27% of 0.7 V at 1.0 times
IR of both loads at 1.25 times         functional peak 2.32% (VSS, SS), shift 0.81% (VSS, SS); limit 3%
DRC, LVS, routing                      pass; 0 opens, 0 shorts, 0 router violations
scan                                   16 chains of 903 and 904 flops, 9 lockup latches
hold buffers, SLVT                     1.57% of cell area; no SLVT cell
=====================================  ===========================================================================

``runs/release-1.rst`` lists what the sign-off command's notes say it left out of this run.

Known limits
~~~~~~~~~~~~

Each item below is also listed in the README's open items or in the integration notes.

* Cell count. Synthesis gives 101,845 cells, about twice the planned 50,000. Sign-off's size check passes against the
  locked 100,000 cells, to which it allows 1.5 times. The two trackers hold 61% of the cells.
* One mutant survives. With the write clock gate of lane 1's word-0 tracker context register file on the inverted
  clock, each write lands half a cycle early. The tracker never reads and writes one context entry in the same cycle,
  so no port transfer can show it; timing analysis covers that clock edge.
* SRAM timing. The SRAM macros have typical timing views only, so timing through them carries a 10% derate and is an
  estimate. The register-file macros have no layout in the kit and are empty in the GDS.
* LEF and the monitor. The LEF obstructs M5 to M7 over the whole block, the keep-out included, because the block's
  straps and signal wires run there. A connection to the monitor has no way out of the square below M8 in the
  abstract, and the chip's route to the monitor has not been tried.
* Liberty views. The read-back check compares only the SS view with flat timing of the routed block (worst port
  7.4 ps apart, limit 10 ps); the TT and FF views are only loaded and checked for their ports. The models leave out
  the one ``-to`` exception (the capture-mode hold check from ``rst_n``), so that check is tighter in the model than
  in the block. Their delay arcs carry no derate. Each file is about 6.5 MB.
* IR. The figures are static; no dynamic drop has been analysed. In the functional activity of this release 1,642
  register bits that the write workload leaves unknown count as still while unknown. After the release they were
  given their bank's toggle rate, and on run base-1 the worst drop stayed at 2.32% (the plan's IR budget).
* What sign-off leaves out. By its own notes, the sign-off command traced LVS to the cells' pins without a device
  deck, compared the netlists with ``scan_en`` at 0, rested 10 of 44,914 compare points of the RTL check on random
  cycles, listed the ``rst_n`` crossing without verifying it, ran DRC on 63 of 315 windows and left glitch power out;
  ``runs/release-1.rst`` lists these notes.
* Style. The documents had a style pass against the project's style rule: code and documents read as engineering
  notes of a chip team for its members, in brief and complete sentences, with ports, registers and results in
  tables, comments that are mostly short labels, and every number that verification needs given once. The code had
  no such pass beyond the removal of duplicated code.
* Run times. A whole sign-off run takes about 165 minutes here, most of it in the constraint audits at SS.
  ``.ci/run`` took 12.6 to 14.9 minutes on this machine with nothing else running (runs ci-1 to ci-3, the last on a
  clean clone of the commit that added this note); most of it is the early sign-off's constraint audits, so its time
  follows the machine.
