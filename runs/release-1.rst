release-1: release sign-off from a clean checkout
=================================================

We cloned the repository at commit 4000a85 into a new folder whose ``build/`` was a link to an empty cache folder,
and ran one command there with an empty HOME::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It started at 03:00. Synthesis ended at 03:00:15, the merged GDS was written at 03:05:56 and the last hand-off view
at 03:07:54. The sign-off command, ``signoff run signoff/fmr.toml -j 3 --release``, then ran until 05:52 (164.1
minutes), and ``make -k project-checks`` followed it. They ended at 06:05, and the whole command took 185.5 minutes
and exited 0. The sign-off command's process grew to 30 GB, the machine had 13 GB left at the lowest of its samples
taken once a minute, and nothing else ran beside it.

The sign-off run ended with this verdict line::

    SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt (9 views), size, structure, design, grid, placement, lvs, crossings, equiv, bench (16 runs),
       macros, coverage, routing, parasitics, electrical (19), slack (54), corners (14), power, ir, gatesim (24), drc,
       rtl, mutants, exceptions, clocks (42), constrained (26), sdc (30), goals (7), record (23)
     - pass
   * - frozen, antenna, levels, faults
     - not applicable (nothing frozen, no antenna rules in the kit, no hardened block, no listed fault)

The record check compared the run's 23 main figures with ``runs/signoff.csv``, which signoff-4 wrote, and all were
within its 2%. All 140 figures of the report equal those of signoff-4 but the RTL simulation's time: setup +20.157 ps
(func, SS), hold +13.481 ps (FF), 59.88 mW on the triple-write workload at TT, IR 1.27% on VSS, die 31,362.6 um2 at a
ratio of 1.3997, 101,835 cells in sign-off's count of the synthesized netlist, coverage 99.59% of lines and 98.08% of
branches, and 29 of 30 mutants caught. The output of ``make signoff-excerpt`` on this run (worst paths, clock latency
and port skew) is the same, line for line, as that of signoff-4, which ``signoff-4.rst`` quotes.

The layout is that of final-4. The routed DEF, the final netlist and the chain file have the same SHA-256 sums as
those of final-4. A reading of both GDS files record by record, by a script outside the repository, found the
same 20,542,210 records, which differ only in the date fields of 218 library and cell header records.
``scripts/gds_compare.py`` (``make gds-compare``) was written after this run to take its place, and was not run on
these two files. On run base-1 it compared that run's merged GDS with a second merge of the same DEF and found
20,542,210 equal records in 217 structures, dates aside. The views
built in this run have the same SHA-256 sums as the committed ones in ``views/``.

What the sign-off command left out
----------------------------------

Its notes on this run, in short:

* lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted; the SRAM and register-file macros are black boxes taken as their LEF pins.
* crossings: mode shift was not searched, and the reset input ``rst_n`` is listed with a reason and not verified.
* equiv and rtl: compared with ``scan_en`` at 0 and without the scan outputs. In the rtl check 10 of 44,914 compare
  points, address inputs of lane 1's word-1 descriptor SRAM, rest on 20,000 random cycles and not on a proof.
* timing: paths through the SRAM and register-file macros are estimates, since their views are typical only; one set
  of RC rules serves every corner.
* power and ir: the activity comes from a run without cell delays, so glitch power is left out, and macro power is
  what Liberty and ``power.macro_mw`` state. The drop is static, with ideal supplies at the bump points.
* drc: the deck ran on 63 of the die's 315 windows, and 87,193 markers in 15 rules that stock blocks also break are
  not judged.
* goals: the design's claimed figure (2.0 requests a cycle) is not judged; the measured one is.

Project checks
--------------

``make -k project-checks`` passed every check, and each failed on its broken input as it must:

* floorplan check: PASS (0 faults); broken input: FAIL (4 faults).
* hold share: PASS, 3,448 buffers, 237.7 of 15,169.8 um2, 1.57% (limit 8%); broken input 16.32%.
* scan report: PASS; swapped chain ends: FAIL (7 problems). Shift simulation from the chain and group files: PASS
  (14,449 flops and 9 latches after a load of 3,616 edges); swapped scan inputs and a swapped chain file fail.
* reset-x: PASS on the RTL, the synthesized and the final netlist (all 14 control bits known after reset); the
  broken design fails on ``cpl0_tvalid`` and ``cpl1_tvalid``.
* ir loads: PASS, worst 2.32% (14.60 mV of 0.63 V) on VSS, func at SS and 1.25 times, limit 3%; the broken bump
  file fails at 16.19%.
* vt share: PASS, SLVT 0 of 114,795 cells; the broken DEF fails at 44.44%.
* handoff check: PASS. The netlist's SHA-256 equals the routed block's, the LEF's outline, pins, supplies and
  obstructions agree with the routed database, each Liberty file loads with all 1,216 ports, and at SS 1,608 port
  slacks come within 10 ps of the routed block (worst 7.37 ps, ``req0_tvalid`` setup; 4 ports left out and listed).
  The broken SS Liberty fails on ``req0_tvalid``.
* signoff excerpt: the broken report fails (``no data required time in the path``).
