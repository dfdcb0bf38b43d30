fmr release 1.0
===============

Release 1.0 of the far-memory address router block ``fmr`` is commit ``4000a850f9c24d8ca478300cc6388f44d0415c15``
(``4000a85``). A chip integrator takes the block from a checkout of that commit. The commits after it change only
this note, the README, the integration notes' line on the release and the records of runs in ``runs/``.

How it was signed off
---------------------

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
-----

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
-------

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
------------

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
