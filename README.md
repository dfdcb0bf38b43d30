# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table of 16 entries to a memory node,
steers reads to the least-loaded healthy replica and fans writes out to up to three replicas, sends transport
descriptors on four streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and
about 102,000 cells, with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="420" alt="placed cells of fmr by unit">

The placed cells of run final-9 by unit, without wires (`make run-pictures LAYOUT_RUN=final-9` at fd373e6): the
node-group SRAM at the west end of each macro row and the context register files at the east, lane 0's tracker in the
south band between them, lane 1's in the north band, the crossbar at the east edge between the lanes and replica
steering west of it, with the monitor keep-out at 40% of the width and 60% of the height. The routed layout and the
global-route congestion of the same run are in `runs/images/`.

**Status: release 1.1 is commit f30ef54, signed off (run release-2); release 1.0 is commit 4000a85 (release-1).
Release 1.2, the next layout of the same function, is in progress: its layout final-9 (fd373e6) passes the project
checks and 15 of the 16 checks of the partial sign-off partial-9, failing electrical on six slews; the fix, the whole
recorded sign-off and the release run are still to come.**

- Release 1.0 (`doc/release.rst`): run release-1 printed `SIGNOFF PASS fmr: 30 passed`.
- Release 1.1 gates the register clocks for power. Its layout is final-6 (RTL at 4e5e64b). signoff-7 printed
  `SIGNOFF PASS fmr: 29 passed` with `--record` at 45.00 mW (`runs/signoff-7.rst`, `runs/signoff.csv`), and
  release-2 from a clean clone of f30ef54 printed `SIGNOFF PASS fmr: 29 passed` with the record check 23 of 23, in
  4 h 28 min at a memory peak of 19.5 GB (`runs/release-2.rst`).
- Release 1.2 answers the review of 1.1: macro rows chosen from the wires between units and macros and judged at
  global route (`runs/rows.rst`), the flow timed with sign-off's clock references (runs timer-1 and final-8), 88
  clusters of spare cells for metal-only changes, and the plan and README cleaned of run history. Its layout is
  final-9 (`runs/final-8.rst`, final-7 to final-9). `signoff run --only` on final-9 (partial-9, out of tree) passed
  size, placement, structure, grid, lvs, equiv, macros, power, ir, parasitics, slack, corners, routing, drc and
  gatesim, and failed electrical: six repair-buffer inputs on one net at up to 0.337 ns of slew against 0.32 ns,
  which the flow reads at 145 ps. Not run there were the constraint audits (clocks, sdc, constrained, exceptions),
  the function checks, rtl, crossings, rebuilt, goals and record. final-8 (bae145a) passed all 16 (partial-8) but
  drew 45.40 mW. Commits after fd373e6 change documents, views and one comment in the flow settings, so the next
  build redoes the layout from the floorplan with the same inputs otherwise.

Closed in the release 1.2 work, each on final-9 at fd373e6 unless named: the macro rows chosen from the wires and
judged at global route (rows-1 to rows-16), the flow's hold repair timed with sign-off's references (timer-1 on
final-6; final-8 at bae145a), spare cells in netlist, layout and views with their check (checks-9, partial-9 size,
lvs, equiv, drc and gatesim), setup of at least +20 ps at SS (+27.4 ps, partial-9), hold in every mode, power at most
45.00 mW (44.67 mW, partial-9), IR of both loads, DRC, LVS, equivalence and the four-state reset run, the plan and
README findings, and CI (ci-13 at 7e7bf73). Open: see Open below.

## RTL freeze

Release 1.1 changes the frozen RTL for power, with the reason in the plan's section on register clock gating: 379
clock gates on the register banks that hold their value in most cycles, with no change at the ports. Synthesis gives
101,690 cells (14,455 registers) and 15,184.9 um2 (synthesis of final-6 at 4e5e64b), against 101,845 cells and
15,071.7 um2 in release 1.0.
The gates and their enables add cells, and the banks that now load on a gated clock lose their hold multiplexers.
The outline follows the netlist: 150.336 x 210.600 um (31,660.8 um2, ratio 1.4009; final-6), within the locked
goals.

Release 1.0 froze the RTL at commit 6d147a4, where the range table went from 24 to 16 entries and two assertions came
to wait for the reset (`runs/final-4.rst` gives the reasons and that layout's outline). From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

Each figure names its run (see `runs/runs.rst`). The release 1.1 column gives signoff-7, the whole recorded sign-off of
final-6 at 0224e12, unless a row names another run; release-2 at f30ef54 gave the same figures. The release 1.2
column gives final-9 at fd373e6: the flow's own figures, the project checks (checks-9) and the partial sign-off
partial-9, unless a row names another run. Figures of the release 1.2 column wait for the whole sign-off where they
say so. Release 1.0's figures are in `doc/release.rst`.

| target | specification | release 1.1 (signoff-7, final-6) | release 1.2 (final-9 at fd373e6) |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz; func, shift and capture; 1.2 aim at least +20 ps | worst +5.4 ps (func, a scan input); worst functional end +22.0 ps; shift +838, capture +783 ps | worst +27.4 ps (func, a read-back register of lane 0's tracker from `cpl0_tready`); worst scan port path +184.2 ps; shift +806.9, capture +721.9 ps (partial-9) |
| Hold, FF and every corner | no negative slack, 8 ps uncertainty | worst +9.6 ps | worst +11.9 ps in every mode (partial-9) |
| Hold-fix buffers | under 8% of cell area; 1.2 aim 1.57% | 6,135, 2.66% | 4,647, 1.99% (checks-9; best 1.79% in final-7 at 146eb2a): aim missed, paths named in `signoff/pending` |
| Global route over the reduced capacity | 1.2 aim: no edge, before and after repair | 2,845 and 3,683 edges | 1,055 and 740 edges, all with free tracks (best 293 and 197 in final-8 at bae145a): aim missed (`runs/rows.rst`) |
| Routed wire | 1.2 aim at most 1,091,000 um | 1,212,394 um | 1,156,497 um, 4.6% below 1.1: aim missed |
| Power, triple-write workload, func, TT | at most 45.00 mW (1.2) | 45.00 mW | 44.67 mW (partial-9; final-8 at bae145a drew 45.40 mW with the spare flops on the group clocks) |
| Power, light load (latency run) | given beside the aim | 11.155 mW (power-3) | not yet run on final-9 |
| Spare cells | grid of at most 25 um, about 1% of cell area | none | 88 clusters of 17 cells on 18.8 x 19.2 um, 1,496 cells, 175.8 um2 (1.1%); `make spare-check` passes and fails on its broken case |
| Port budgets, uncertainty, derates | as specified, every mode | sdc 30, constrained 26, exceptions pass | in the whole sign-off to come |
| Clocks at the port registers | within 5% of the period of their mean | within 24.9 ps (limit 50) | in the whole sign-off to come |
| Read throughput, write copies, latencies | 2.0 requests, 4.0 copies per cycle; 12 and 6 cycles | 2.000, 4.000; 10 and 6 | RTL unchanged; bench in the whole sign-off to come |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.81%, 98.48%; 30 of 30, control 16 of 20 | RTL and bench unchanged; the four control survivors stay listed |
| Cells at synthesis | 1.5 times the locked 100,000 | 101,690 | 101,690 (same synthesis); size passes (partial-9) |
| Outline | ratio 1.39 to 1.41, at most 31,961 um2, 52% | 150.336 x 210.600 um | the same outline; the netlist fills 52%, the spares 0.6% more (floorplan check, checks-9) |
| Keep-out and monitor access | 25 um square, 2 um halo | pass | pass (`make floorplan-check`, checks-9) |
| Pins and layers | as specified | pass | pass (checks-9) |
| Scan | 16 chains within 5%, lockup latches | 903 and 904 flops, 9 latches | 903 and 904 flops, 9 latches; shift simulation passes (checks-9) |
| IR drop, both loads | 3% per rail at 1.25 times | 2.51% func, 1.01% shift | 2.51% func, 1.01% shift at SS, 1.25 times (checks-9); sign-off's ir 1.20% at 1.0 times (partial-9) |
| SLVT share | at most 25% | 0% | 0% (checks-9) |
| DRC, LVS, equivalence, gatesim, four-state reset | as specified | pass | DRC, LVS, equiv, gatesim pass (partial-9); four-state reset run passes on the final netlist (checks-9); electrical fails on six slews (partial-9), open |
| Hand-off views | built and read back | rebuilt 9 of 9; read-back within 2.65 ps | read-back check passes (checks-9); views of final-9 committed |

## Using it

The tools the project needs: the synthesis, place-and-route, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives versions and which tool runs each step), `signoff` (the sign-off command), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and Rumur for `make model`.

| command | what it does |
|---|---|
| `.ci/run` (the test command; it runs `make ci`) | lock, design, bench, coverage and mutants beside the flow through placement; equivalence of the placed netlist with the RTL; floorplan and scan checks with their broken inputs; early sign-off on the placed DEF |
| `make synth`, `make place`, `make final` | the flow stage by stage into `build/fmr/`; a stage is redone when its inputs' content changes |
| `make signoff` | the flow to GDS, the bump feed points, the hand-off views, the whole sign-off (two tools at a time by default, `SIGNOFF_JOBS=2`, with the machine's peak memory printed; `SIGNOFF_ARGS=--release` for a release), and `make project-checks` |
| `make project-checks` | the project's own checks, each also on its broken input: floorplan, hold-buffer share, scan chains and shift simulation from the chain and group files, four-state reset run on the RTL and the netlists, IR of both loads at 1.0 and 1.25 times, SLVT share, read-back of the hand-off views |
| `make global-route LAYOUT_VARIANT=flow/variants/NAME.tcl` | a layout variant through global route and its repair, for comparing arrangements; `make macro-wires` counts the wires between macros and units |
| `make spare-check`, `make timer-compare LAYOUT_RUN=name` | the spare-cell list and its check; the flow's slack of every end beside sign-off's |
| `make handoff` | the hand-off views of the routed block into `build/fmr/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain and group files); `make handoff-views` copies the text views into `views/` |
| `make ir-loads` | the static drop of the functional peak and the shift load at TT and SS, with maps and the shift schedule |
| `make run-pictures LAYOUT_RUN=name`, `make floorplan-table LAYOUT_RUN=name`, `make unit-sizes`, `make wire-classes` | the pictures and the plan's tables of a layout run; routed wire by net class |
| `make model` | the Murphi models of the tracker protocol and pipeline (outside CI) |

`build/` may be a link to a cache folder; CI starts without it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog of every unit and wrapper; simulation models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model and the cases it generates |
| `murphi/` | protocol models of the tracker |
| `constraints/` | the SDC of the `func`, `shift` and `capture` modes |
| `flow/`, `scripts/` | floorplan, power grid, placement, scan, clock tree, routing and GDS scripts; project checks |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points and the pending list |
| `views/` | the committed text views for integration (LEF, Liberty, SDC, chain and group files), generated by `make handoff-views` |
| `doc/` | the plan, the interface specification, integration notes, the design review and the release note |
| `runs/` | the table of runs and the records of the runs that decided something |

## Open

Release 1.1 is released (f30ef54, run release-2). Release 1.2 is in progress; what stands open, each with a pointer to
its record (the aims also in `signoff/pending`):

- Electrical on final-9: six repair-buffer inputs on one net at up to 0.337 ns of slew against 0.32 ns at SS, which
  the flow reads at 145 ps; to be fixed in the routed repair and checked (`runs/final-8.rst`).
- The whole recorded sign-off of the release 1.2 layout, with its constraint audits, and the release run from a clean
  clone with the locked files beside it, have not run yet.
- Global route over the reduced capacity: 1,055 and 740 edges in final-9 (best 293 and 197 in final-8), at the context
  register files' pin edges and in the trackers' bands; sixteen arrangements and settings tried (`runs/rows.rst`).
- Routed wire 1,156,497 um against the aim of 1,091,000, and hold buffers at 1.99% of cell area against 1.57%, with
  the paths that need them named in `signoff/pending` (`runs/final-8.rst`).
- The flow's timer reads output paths 45 ps more pessimistic than sign-off in setup and 17 to 20 ps in hold, so
  outputs take repair that sign-off does not need; the cause is not traced (`runs/final-8.rst`, `runs/timer-1.rst`).
- The plan's shift schedule, IR budget and power figures are still those of final-6.
- Mutants, listed and unchanged: signoff-7's four control survivors, `rtl/fmr_egress_xbar.sv` lines 328 and 338 and
  `rtl/fmr_tracker.sv` line 382, and signoff-4's context-regfile clock mutant. Their tests come with the next change
  of function, since the bench is locked until then (`runs/signoff-7.rst`).
- From release 1.0: the cell count is about twice the planned 50,000; sign-off's size check passes against the locked
  100,000 (`doc/release.rst`).
- CI (`.ci/run` with an empty HOME) passes on clean clones, last in ci-13 on 7e7bf73 in 1,173 s (`runs/runs.rst`).
- No run is going on at the end of this session.
