Runs
====

Every run of the full-size ``fmr`` that decided something, in order. The early runs were made from the working tree while the RTL and the flow were still being written, so they name its time rather than a commit. Setup WNS is the flow's own timer in ``func`` at
the SS corner with 5% derates and 30 ps uncertainty, hold WNS at the FF corner, unless a row names sign-off. Area is
standard-cell area without macros. "DRC" is the router's count of violations left after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells / area (um2)
   * - synth-1
     - working tree 05:15, RTL in progress
     - synthesis
     - -53.7 (estimate)
     - 
     - 
     - 
     - 
     - 125,606 / 18,184
   * - synth-2
     - working tree 05:20
     - synthesis
     - -55.8 (estimate)
     - -1,256
     - 
     - 
     - 
     - 94,795 / 14,183
   * - place-1
     - working tree 05:22
     - placement
     - +17.0
     - 0
     - -11.2 (func, before the tree)
     - 
     - 
     - 53.8% of the core
   * - cts-1
     - working tree 05:58
     - clock tree
     - -65.9
     - -733
     - +10.1 (func and shift)
     - 
     - 
     - 887 hold buffers, 0.65% of cell area
   * - route-1
     - working tree 06:08
     - detailed route
     - 
     - 
     - 
     - 0
     - 909
     - 
   * - route-2
     - working tree 07:01
     - detailed route
     - +3.9 (global route)
     - 0
     - -7.2 (shift, global route)
     - 0
     - 1,814
     - 
   * - final-1
     - working tree 07:43, RTL of dc24a91
     - GDS
     - +21.0
     - 0
     - +9.7 (func), -33.4 (shift, 3 ends)
     - 0
     - 0
     - 106,024 cells at synthesis / 15,626
   * - signoff-1
     - d3c2f01, layout of final-1
     - whole sign-off, all modes
     - see signoff-1.rst
     - 
     - -40.8 (capture, SS), rst_n into the synchronizer
     - 
     - 
     - 
   * - final-1r
     - 20b03f0, rebuilt from an empty build folder
     - GDS
     - +21.0
     - 0
     - +9.7 (func), -33.4 (shift, 3 ends)
     - 0
     - 0
     - the same slacks as final-1 to 0.01 ps
   * - final-2
     - f8b94a2 (RTL frozen at 59e12ff)
     - GDS, with the post-route hold repair
     - +8.2
     - 0
     - +13.4 (func), +11.5 (shift); -6.5 in shift before the repair
     - 0
     - 0
     - 103,662 cells at synthesis / 15,542; hold buffers 1.49% of cell area
   * - signoff-2
     - a4b0604, layout of final-2
     - whole sign-off, stopped in the SS audits
     - +18.7 (func, SS); -264 (shift output, SS)
     - 
     - +13.4 (func, FF); every hold item passes
     - 
     - 
     - IR 0.80% VDD, 1.25% VSS; 4 outputs without a buffer
   * - final-3
     - fd02fd2 (RTL frozen at 59e12ff)
     - GDS; rebuilt once more at 1b8d8b9 with the same DEF
     - +3.1
     - 0
     - +12.7 (func), +11.4 (shift)
     - 0
     - 0
     - 103,662 cells at synthesis; hold buffers 1.54% of cell area; 8 kept output buffers
   * - signoff-3
     - 1b8d8b9, layout of final-3
     - whole sign-off, stopped in the SS audits
     - +9.0 (func, SS); shift +922, capture +884
     - 
     - +12.6 (FF); every hold item passes
     - 
     - 
     - 22 checks pass, none fails; IR 0.81% VDD, 1.25% VSS
   * - synth-3
     - 9e081b2 (``RANGE_ENTRIES`` 16)
     - synthesis
     - -200.1 (estimate)
     - 
     - 
     - 
     - 
     - 101,845 / 15,072 (14,455 registers)
   * - eco-try
     - route database of the 16-entry RTL at 9e081b2, ECO stage with a 20 ps setup margin
     - ECO
     - +17.1 (+0.8 without the margin)
     - 0
     - +13.7 (func), +5.5 (shift; +6.6 without)
     - 
     - 
     - the worst ends without the margin were egress outputs behind two hold buffers and an INVx1
   * - final-4
     - 6d147a4 (RTL frozen), flow of 6bbe26f
     - GDS
     - +17.0
     - 0
     - +13.7 (func), +5.5 (shift)
     - 1015 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 101,845 cells at synthesis; 17,410 um2, 56%; hold buffers 1.57% (3,448); die 149.688 x 209.520 um
   * - clocks-early
     - working tree at 9e081b2, layout of the 21:28 flow run (same tree as final-4, ECO without the margin); a second
       run with ``--only sdc,clocks`` on final-4 from 22:06
     - ``signoff run --only clocks``, stopped in the constraint audits
     - 
     - 
     - 
     - 
     - 
     - both stopped at 22:36 to keep memory for signoff-4, no verdict
   * - signoff-4
     - 7f7f699, layout of final-4
     - whole sign-off with ``--record``
     - +20.2 (func, SS); output +60.2; shift +900, capture +849
     - 
     - +13.5 (FF); every hold item passes
     - 
     - 
     - SIGNOFF PASS, 29 checks; IR 0.77% VDD, 1.27% VSS; 170.6 minutes
   * - checks-4
     - 894ded3, layout of final-4
     - ``make -k project-checks THREADS=2``
     - 
     - 
     - 
     - 
     - 
     - every check passes and fails on its broken input: floorplan, hold share 1.57%, scan report and shift
       simulation, reset-x on RTL and both netlists, IR of both loads (worst 2.32%), SLVT 0, hand-off check; 12.5 min
   * - model-1
     - 22af78f
     - ``make model``
     - 
     - 
     - 
     - 
     - 
     - both Murphi models find no error (1,886,659 and 1,298,460 states); both broken variants fail
   * - ci-1
     - 478f586, clean clone, empty HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes in 12.6 minutes
   * - ci-2
     - 9144a24, clean clone, empty HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes in 12.7 minutes
   * - release-1
     - 4000a85, clean clone, empty build folder and HOME
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: synthesis, flow to GDS, views, whole sign-off with
       ``--release``, project checks
     - +20.2 (func, SS, sign-off); output +60.2; shift +900, capture +849
     - 
     - +13.5 (FF, sign-off); every hold item passes
     - 
     - 0
     - SIGNOFF PASS, 30 checks, record check passes against signoff-4; project checks all pass; layout equal to
       final-4; 185.5 min
   * - ci-3
     - 04a0aa8, clean clone, empty HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes in 14.9 minutes
   * - base-1
     - f180f1c, layout flow rebuilt in another folder and copied; checks run from the analysis branch
     - ``make scan-sim``, ``scan-sim-broken``, ``ir-loads``, ``ir-loads-broken``, ``gds-compare``,
       ``gds-compare-broken``, ``signoff-excerpt-broken``; no sign-off run
     - 
     - 
     - 
     - 
     - 
     - scan shift passes, 292 captured bits unknown, all traced to the read data of the ten SRAMs; IR worst
       2.32% (VSS, SS, 1.25 times) with unknown register bits filled, func load 64.2 mW at TT; GDS equal to a second
       merge of its DEF in 20,542,210 records, dates aside; each broken case fails as it must
   * - power-1
     - f180f1c, layout of base-1
     - sign-off's power check alone, three workloads
     - 
     - 
     - 
     - 
     - 
     - 59.88 mW on the triple-write workload (equal to release-1), 69.39 mW on reads, 30.32 mW in the light latency
       run; registers and clock tree 26 to 27 mW in all three
   * - exp-guides-1 to -7
     - working tree after d31dd9f, netlist of release 1.0
     - global and detailed route, trials of the floorplan
     - +9.9 to +11.6 (global route)
     - 0
     - 
     - 1,015 edges over the reduced capacity in final-4's flow; 484, 305, 465, 275, 176, 222 in the trials
     - 0
     - lane guides, then the monitor corridor cut from M5 to M7 down to M7, routability-driven placement and a
       density of 0.56; partial blockages at the macro ends moved the crowding into the trackers and were dropped
   * - final-5
     - ddf2129 (gated RTL, guided floorplan), before the merge of the style branch
     - final layout and GDS
     - +1.5 (flow), +10.2 (sign-off, ``--only slack,electrical``)
     - 0
     - -39.5 shift at FF (flow), +13.5 (sign-off)
     - 418 edges over the reduced capacity before repair; none over the real capacity
     - 0
     - 103,052 cells at synthesis, 15,294.5 um2; outline 150.768 x 210.600 um (31,751.7 um2); slack 54 of 54 and
       electrical 19 of 19 pass in sign-off
   * - power-2
     - layout of final-5
     - sign-off's power check alone, two workloads
     - 
     - 
     - 
     - 
     - 
     - 45.02 mW on the triple-write workload (24.8% below release 1.0), 11.25 mW in the latency run (63% below)
   * - ci-4
     - bb05282, clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes in 13.9 minutes; lock not applicable without the locked copy, design, bench (16), coverage, mutants,
       placement, sdc (30), constrained (26) and exceptions (3) pass; equivalence of the placed netlist passes
   * - checks-5
     - eb3142c and the commit after it, layout of final-5
     - ``make -k project-checks``
     - 
     - 
     - 
     - 
     - 
     - floorplan, hold share (2.93%), scan report, vt share and hand-off read-back pass with their broken cases (the
       read-back after its LEF rule learned the monitor's openings); reset-x exits 1 on gate checks that compare
       unknown values, ir-loads stopped on the tracker's gate check. This row first said that the scan shift
       simulation failed with 3,954 errors: those errors are the broken case's (``scan-sim-broken``, which must fail);
       ``scan-sim`` itself passed in this run (see checks-6)
   * - ci-5
     - 2027065, clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in about 17 minutes; design, bench, coverage, mutants, placement, sdc, constrained and
       exceptions pass; equivalence of the placed netlist passes
   * - checks-6
     - a7551e8 and the gate checks of fmr_config and fmr_egress_xbar in X-safe form, layout of final-5 (synthesis
       reran and wrote the same netlist, byte for byte, so no layout stage was redone)
     - ``make -k project-checks THREADS=8``
     - 
     - 
     - 
     - 
     - 
     - every check passes and fails on its broken input, 11.0 minutes: floorplan, hold share 2.93%, scan report,
       scan shift (184 captured bits unknown, all from SRAM read data; broken netlist 3,954 errors, broken chain file
       16), reset-x on RTL, synthesized and final netlist, IR of both loads (worst 2.52% on VSS, func at SS, 1.25
       times; limit 3%), SLVT 0%, hand-off read-back, excerpt broken case
   * - signoff-5
     - 22b2bf7, layout of final-5
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``, one tool at a time
     - 
     - 
     - 
     - 
     - 
     - stopped by us after 50 minutes: lock, rebuilt, size, design, structure, lvs, equiv and placement passed, but
       the RTL check failed (its reader left 17 gated arrays as memories with one write clock per element); see
       ``final-6.rst``
   * - final-6
     - 4e5e64b (the gated banks as packed arrays)
     - final layout and GDS
     - +9.6 (flow)
     - 0
     - +9.4 func, -35.1 shift at FF (flow)
     - 2,845 edges over the reduced capacity before repair, 3,683 after; none over the real capacity
     - 0
     - 101,690 cells at synthesis, 15,184.9 um2; outline 150.336 x 210.600 um (31,660.8 um2); 6,135 hold buffers
   * - checks-7
     - df2408f, layout of final-6, beside the sign-off run signoff-6
     - ``make -k project-checks THREADS=4``
     - 
     - 
     - 
     - 
     - 
     - every check passes and fails on its broken input, 11.7 minutes: floorplan, hold share 2.66% (6,135 buffers),
       scan report, scan shift (292 captured bits unknown, all from SRAM read data), reset-x on RTL, synthesized and
       final netlist, IR of both loads (worst 2.51% on VSS, func at SS, 1.25 times; limit 3%), SLVT 0%, hand-off
       read-back
   * - signoff-6 (unfinished)
     - 1ef1b0e, layout of final-6
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``, one tool at a time (``-j 1``), from 21:00
     - sign-off: slack 54 of 54 pass
     - 
     - 
     - 
     - 
     - still running at 02:46 (5 h 46 min) when the last commit of the session was made, and ended unfinished by the
       session's stop; passed by then: lock,
       rebuilt (9), size, structure, design, lvs, equiv, placement, grid, rtl (7, after the packed arrays), crossings,
       power (45.00 mW on the triple-write workload), macros, electrical (19), parasitics, slack (54), corners (14),
       ir, routing, exceptions, clocks (42), constrained (26), sdc (30), bench (16), coverage, gatesim (24); not
       finished: drc, mutants, goals, record; no verdict line, and ``runs/signoff.csv`` was not written. The machine's used memory
       peaked at 18.6 GB in its samples
   * - power-3
     - 0224e12, layout of final-6 rebuilt into an empty build folder (DEF and netlist sums equal to final-6's)
     - ``signoff run signoff/fmr.toml --only power -D workload=latency --out build/so-light -j 1``, beside signoff-7
     - 
     - 
     - 
     - 
     - 
     - light load (latency run) 11.155 mW, 63% below release 1.0's 30.32 mW; split by group in ``power-3.rst``
   * - signoff-7
     - 0224e12, layout of final-6 rebuilt into an empty build folder on a new machine (DEF and netlist sums equal to
       final-6's)
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=2``, from 03:22
     - sign-off: +5.4 func SS (scan input); functional +22.0
     - 
     - sign-off: +9.6 at FF
     - 
     - 0 (sign-off routing and drc)
     - ``SIGNOFF PASS fmr: 29 passed; not applicable: frozen, antenna, levels, faults, record`` after 4 h 18 min;
       21 figures written to ``signoff.csv``: 45.00 mW, 101,680 cells, die 31,660.8 um2, wire 1,212,394 um;
       mutants 30 of 30, control 16 of 20; coverage 99.81% lines, 98.48% branches; the project checks passed and
       failed on each broken input; the machine's used memory peaked at 18.2 GB
   * - wire-1
     - c505158 for the script; layouts of release 1.0 (rebuilt at 4000a85, ``make final THREADS=4``), final-5
       (rebuilt at ddf2129, DEF sum b9bcdd6e as in final-5) and final-6
     - ``make wire-classes``: routed wire by the class of each net's driver
     - 
     - 
     - 
     - 
     - 
     - total 990,557, 1,221,157 and 1,214,079 um; logic nets 851,086, 1,048,844 and 1,028,390 um; clock nets 23,908,
       63,536 and 67,732 um; hold-buffer nets 4,396, 7,968 and 5,820 um. The longer wire came with final-5 (gating
       and lane guides), not with final-6's packed arrays, and is mostly in logic nets
   * - ci-8
     - 935e7cd, clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - fails: two of CI's parallel sub-makes checked the placement stamp at once and one lost its temporary file
       (``mv: cannot stat 'build/fmr/place/place.stamp.new'``); fixed in 96bcd25
   * - ci-9
     - d48dbfd (the tree of 96bcd25), clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 827 s; design, bench, coverage, mutants, placement, sdc, constrained and exceptions pass;
       equivalence of the placed netlist passes
   * - nofence-1
     - 441ca68 in a scratch copy of the tree, with the two lines of ``flow/place.tcl`` that place and remove the lane
       fences taken out; synthesis and floorplan of final-6
     - placement, clock tree and routing (``flow/place.tcl``, ``flow/cts.tcl``, ``flow/route.tcl`` at 8 threads)
     - +10.9 at global route (final-6: -6.1)
     - 0 at global route
     - +10.6 func, -66.1 shift at FF at global route (flow)
     - 408 edges over the reduced capacity before repair, 238 after (final-6: 2,845 and 3,683); none over the real
       capacity
     - 0
     - placement HPWL 813,883 um after the first placement and 975,856 um after the timing-driven one, against
       973,016 and 1,042,391 um with the fences (final-6) and 684,540 and 876,621 um in release 1.0. The lane fences
       of the first placement cause most of final-6's global-route overflow and 6.4% of its placement HPWL. Without
       them both trackers lie in the north half (``images/nofence-1-placement.png``)
   * - ci-10
     - b6a7952, clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 870 s
   * - congestion-1
     - 9a07efa, on the route stage of final-6 as rebuilt at 0224e12
     - ``make build/fmr/pictures/congestion.png LAYOUT_RUN=final-6``: the congestion map and its table of sites
       (``images/final-6-congestion-sites.txt``)
     - 
     - 
     - 
     - 3,167 GCells over the reduced capacity in the route stage's congestion report (its log counts 3,683 edges),
       2,728 of them horizontal
     - 
     - 1,101 horizontal GCells over the two node-group SRAMs and 1,454 within 20 um of them: 2,555 of 3,167 (81%).
       The node-group SRAM is 42 um tall and blocks M1 to M4, so over it only M6 runs east to west. 50 lie over or
       near the context regfiles, 1 near a descriptor SRAM, 562 elsewhere
   * - ci-11
     - e8e5230, clean clone, empty HOME, no copy of the locked files beside it, beside release-2
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,095 s
   * - release-2
     - f30ef54, clean clone, empty build folder and HOME
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: synthesis, flow to GDS, views, whole sign-off with
       ``--release`` at two tools at a time, project checks
     - +5.4 (sign-off, func SS)
     - 
     - +9.6 (sign-off, FF)
     - 2,845 edges over the reduced capacity before repair, as final-6
     - 0
     - SIGNOFF PASS, 29 passed, record 23 of 23; 4 h 28 min; used memory peak 19.5 GB; DEF and netlist sums equal
       to final-6 (``release-2.rst``)
   * - timer-1
     - 3d211da, flow of 372d348 and of f329e9d on final-6's database
     - flow timer against signoff-7's tables
     - 
     - 
     - 
     - 
     - 
     - scan inputs in shift at FF 146 to 169 ps pessimistic before the fix, within 10 ps after (``timer-1.rst``)
   * - rows-1
     - working tree 15:20 (f329e9d with variants), release 1.1 rows
     - global route
     - -1.6
     - 
     - 
     - 3,123 edges before repair, 3,541 after
     - 
     - HPWL 1,040,703 (``rows.rst``)
   * - rows-2
     - working tree 15:20, node group at the west end, context words facing east
     - global route
     - -0.2
     - 
     - 
     - 245 and 133
     - 
     - HPWL 1,006,165
   * - rows-3
     - working tree 15:20, node group east of the descriptors
     - global route
     - +2.8
     - 
     - 
     - 2,773 and 3,738
     - 
     - HPWL 1,080,379
   * - rows-4
     - working tree 15:31, rows-2 without lane fences, spare cells
     - global route
     - +12.2
     - 
     - 
     - 913 and 590
     - 
     - HPWL 967,149
   * - rows-5
     - working tree 15:33, rows-2 with the context words moved east
     - global route
     - +12.6
     - 
     - 
     - 704 and 714
     - 
     - 
   * - rows-6
     - working tree 15:42, context words at the east end facing west
     - global route
     - +10.7
     - 
     - 
     - 446 and 285
     - 
     - 
   * - rows-7
     - working tree 15:42 and 15:55, context words facing west, seeds 1 to 3
     - global route
     - +8.3, +13.5, +0.6
     - 
     - 
     - 165 and 55, 1,236 and 1,154, 789 and 442
     - 
     - 
   * - rows-8
     - working tree 15:46, rows-7 with a 3 um soft blockage at the context words' pins
     - global route
     - +10.9
     - 
     - 
     - 2,241 and 1,517
     - 
     - 
   * - rows-9
     - working tree 15:46, rows-7 with a 6 um soft blockage
     - global route
     - +5.1
     - 
     - 
     - 1,260 and 1,320
     - 
     - 
   * - rows-10
     - working tree 16:05 and 16:14, context word 1 first (the chosen row), seeds 1 and 2
     - global route
     - +0.3, +11.2
     - 
     - 
     - 304 and 191, 650 and 363
     - 
     - 
   * - rows-11
     - working tree 16:05, rows-10 with the placer aiming at 90% of the reduced capacity, seeds 1 and 2
     - global route
     - -0.4, +8.0
     - 
     - 
     - 435 and 396, 623 and 541
     - 
     - 
   * - rows-12
     - working tree 16:14, rows-10 with lane bands of 38%, seeds 1 and 2
     - global route
     - +11.0, +3.8
     - 
     - 
     - 751 and 340, 1,386 and 1,161
     - 
     - 
   * - spares-1
     - working tree 15:29, rows-2 with the spare cells
     - final, then ``signoff run --only`` size, placement, structure, equiv, slack, electrical
     - +20.65
     - 0
     - +12.69
     - 226 and 184
     - 0
     - 7,488 hold buffers (3.01%); electrical failed on one slew of 0.328 ns against 0.32
   * - stitch-1
     - working tree 15:52, rows-7 with chains by clock gate and 5 ps of hold margin
     - final
     - +20.99
     - 0
     - +11.83
     - 2,247 and 1,259
     - 0
     - 4,896 hold buffers (2.22%), 329 on scan paths; 1,178,329 um of wire
   * - rows-13
     - worktree of e1b7d34, chosen row without lane fences, seeds 1 and 2
     - global route
     - +13.1, +9.4
     - 
     - 
     - 1,265 and 1,027, 1,209 and 1,030
     - 
     - lane 0's tracker leaves its register files (``rows.rst``)
   * - rows-14
     - worktree of e1b7d34, chosen row, chains by clock gate, seeds 1 to 3
     - global route
     - +10.3, +8.7, +7.4
     - 
     - 
     - 2,086 and 1,571, 889 and 590, 995 and 639
     - 
     - 
   * - rows-15
     - worktree of e1b7d34, register files facing east, seeds 1 to 3
     - global route
     - +3.3, +11.8, +10.3
     - 
     - 
     - 1,288 and 1,170, 2,111 and 2,715, 3,146 and 3,160
     - 
     - 
   * - rows-16
     - worktree of e1b7d34 with the chain walk of bae145a, seeds 2 and 3
     - global route
     - +10.6, +11.1
     - 
     - 
     - 477 and 281, 529 and 345
     - 
     - 
   * - final-7
     - 146eb2a
     - final, project checks, ``signoff run --only`` of 16 checks (partial-7)
     - +30.3 (sign-off, func SS)
     - 0
     - +10.1 (sign-off, FF)
     - 345 and 261
     - 0
     - 16 passed; 4,066 hold buffers (1.79%); 44.66 mW; 1,178,017 um (``final-8.rst``)
   * - final-8
     - bae145a
     - final, project checks (checks-8), ``signoff run --only`` of 16 checks (partial-8)
     - +27.1 (sign-off, func SS)
     - 0
     - +9.6 (sign-off, FF)
     - 293 and 197
     - 0
     - 16 passed; 4,463 hold buffers (1.93%); 45.40 mW, over the aim; 1,163,510 um
   * - ci-12
     - 03667d3, clean clone, empty HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,048 s
   * - final-9
     - fd373e6
     - final, project checks (checks-9), ``signoff run --only`` of 16 checks (partial-9)
     - +27.4 (sign-off, func SS)
     - 0
     - +11.9 (sign-off, FF)
     - 1,055 and 740
     - 0
     - 15 of 16 passed, electrical failed on six slews; 4,647 hold buffers (1.99%); 44.67 mW; 1,156,497 um (``final-8.rst``)
   * - ci-13
     - 7e7bf73, clean clone, empty HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,173 s

   * - electrical-9
     - ce75921, final-9 rebuilt with ``make final THREADS=8`` into an empty build folder on a new machine
     - ``signoff run --only parasitics,electrical`` out of tree, and a probe of the failing net in the flow's timer
       and in OpenSTA
     - 
     - 
     - 
     - 
     - 
     - electrical fails on the same six pins as partial-9 (``rebuffer841/A`` 0.3368 ns, at most 0.32). They are the
       loads of ``net465`` in the buffer tree of ``scan_en``, which is a constant in every mode, so the flow's timer
       gives the tree no slew (``final-10.rst``)
   * - tests-1
     - 70b04c0 (bench tests on the RTL of release 1.1)
     - ``signoff run --only bench`` and the simulator, out of tree
     - 
     - 
     - 
     - 
     - 
     - ``completion_order``, ``stale_ack``, ``reissue_starve`` and the updated ``reset`` fail for the reasons of
       their pending rows; the eleven other runs pass (``final-10.rst``)
   * - repair-1
     - working tree of 1482097 (the RTL repairs), later with 87498f3's bench of 12 runs
     - ``signoff run --only bench``, then ``--only design,bench`` and ``--only lock,design,bench,coverage,mutants``,
       out of tree
     - 
     - 
     - 
     - 
     - 
     - every bench run passes, the four new or updated tests included; 2.000 requests and 4.000 write copies a cycle,
       latencies 10 and 6; coverage passes; mutants 100%, control 80% (16 of 20); with 15 runs the design check
       failed on its limit of 12 runs, and passes with 87498f3
   * - final-10
     - 1482097 (inputs of the flow; views committed in 99689af)
     - final, project checks (checks-10), views
     - +21.6
     - 0
     - +12.1 (func, shift and capture)
     - 899 and 750
     - 0
     - 105,529 / 15,986.6 at synthesis; outline 150.984 x 211.680 um at 54.3%; 5,209 hold buffers (2.14%);
       1,156,221 um (``final-10.rst``)
   * - ci-14
     - e700e79, clean clone, empty HOME, no copy of the locked files beside it, beside signoff-8
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,053 s; design 14 of 14 with the bench's 12 runs, bench, coverage, mutants (control
       survivors 92, 94, 102 and 105), placement, sdc, constrained and exceptions pass
   * - power-4
     - 99689af, layout of final-10, beside signoff-8
     - ``signoff run signoff/fmr.toml --only power -D workload=latency -j 1`` out of tree
     - 
     - 
     - 
     - 
     - 
     - light load (latency run) 12.542 mW, against 11.155 mW on final-6 (power-3)
   * - signoff-8
     - 99689af, layout of final-10 (flow inputs of 1482097) in the working repository
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=2``, from 06:13
     - +30.5 (sign-off, func SS)
     - 0
     - +12.3 (sign-off, FF)
     - 899 and 750
     - 0
     - SIGNOFF PASS, 29 passed (report.json), lock passed; 4 h 4 min with the project checks, which passed; memory
       peak 30.1 GB beside ci-14 and power-4; 39.27 mW; ``rst_n`` capture hold +16.8 ps at FF (``signoff-8.rst``)
   * - power-5
     - 20e32a7, tables of signoff-8 and power-3
     - ``scripts/power_split.py`` on signoff-8's ``power/instances.tsv``; workload length from its ``report.json``
     - 
     - 
     - 
     - 
     - 
     - the triple-write run lasts 7,629 ns against 6,093 (quiet time 2,304 cycles against 768); traffic energy
       equal, total 299.6 against 274.2 nJ; 39.27 against 45.00 mW (``power-5.rst``)
   * - ci-15
     - c281b6d, clean clone, empty HOME, no copy of the locked files beside it, beside release-3
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,198 s, 11:07:40 to 11:27:38
   * - release-3
     - 20e32a7, clean clone, empty build folder and HOME, the locked files beside it
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: synthesis, flow to GDS, views, whole sign-off with
       ``--release`` at two tools at a time, project checks
     - +30.5 (sign-off, func SS)
     - 0
     - +12.3 (sign-off, FF)
     - 899 and 750
     - 0
     - SIGNOFF PASS, 30 passed, lock passed, record 23 of 23; 5 h 1 min with the project checks, which passed; used
       memory peak 23.1 GB; DEF and netlist sums equal to final-10 (``release-3.rst``)
   * - ci-16
     - 702faa6, clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,108 s, 15:43:05 to 16:01:33
   * - power-6
     - 2c30a3f, table of power-4
     - ``scripts/power_split.py`` on power-4's ``power/instances.tsv``
     - 
     - 
     - 
     - 
     - 
     - light latency run by group: registers, clock gates and clock tree 10.62 of 12.54 mW (``power-6.rst``)
   * - ci-17
     - 0272c5c, clean clone, empty HOME, no copy of the locked files beside it
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - passes (exit 0) in 1,040 s, 16:56:19 to 17:13:40
Records of the runs that decided something: ``signoff-1.rst``, ``signoff-2.rst``, ``signoff-3.rst``, ``final-4.rst``,
``signoff-4.rst``, ``release-1.rst``, ``power-1.rst``, ``final-5.rst`` (with the floorplan trials exp-guides-1 to -7),
``power-2.rst``, ``final-6.rst``, ``power-3.rst``, ``signoff-7.rst``, ``wire-1.rst``, ``nofence-1.rst``,
``congestion-1.rst``, ``release-2.rst``, ``timer-1.rst``, ``rows.rst`` (rows-1 to rows-16, spares-1 and stitch-1), ``final-8.rst`` (final-7 to final-9), ``final-10.rst``
(electrical-9, tests-1, repair-1 and final-10), ``signoff-8.rst``, ``power-5.rst``, ``release-3.rst``, ``power-6.rst``.
The pictures of final-4 (placement by unit, routed layout, global-route congestion, IR maps of both loads) and of
final-6, final-9 and final-10 (placement by unit, routed layout, global-route congestion), final-8's placement and congestion are in ``images/``, with final-5's
congestion map, nofence-1's placement by unit and the placement and congestion of rows-1, rows-2, rows-3, rows-7 and
rows-10.
