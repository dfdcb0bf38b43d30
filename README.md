# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table of 16 entries to a memory node,
steers reads to the least-loaded healthy replica and fans writes out to up to three replicas, sends transport
descriptors on four streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and
about 102,000 cells, with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="420" alt="placed cells of fmr by unit">

The placed cells of run final-4 by unit, without wires (`make run-pictures LAYOUT_RUN=final-4`): lane 0's macro row
along the south edge, lane 1's along the north, the monitor keep-out at 40% of the width and 60% of the height. The
routed layout, the global-route congestion and the IR maps of the same run are in `runs/images/`. The release run
release-1 (4000a85) rebuilt the same layout: its routed DEF has the same SHA-256 sum as final-4's.

**Status: release 1.0, commit 4000a85.** Run release-1 cloned that commit into an empty build folder and ran
`make signoff THREADS=8 SIGNOFF_ARGS=--release` with an empty HOME. In 185.5 minutes it synthesized the RTL, ran the
layout flow to the merged GDS, built every hand-off view, printed
`SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults` with nothing pending and its record
check against `runs/signoff.csv` passing, and passed the project's own checks. `doc/release.rst` is the release
note, and `runs/release-1.rst` holds the run's record. The commits after 4000a85 change only documents and run
records. No run is going on at this commit.

Closed: the 16-entry RTL and its re-freeze, the outline goals, timing in every mode and corner, clocks at the port
registers, IR of both loads at 1.25 times, DRC, LVS and routing, scan, hold buffers, SLVT share, the hand-off views
with their read-back check, the release from a clean checkout, and the Murphi models (`make model`, run model-1 at
22af78f).

## RTL freeze

The RTL is frozen at commit 6d147a4. The range table went from 24 to 16 entries there, because synthesis had given
about twice the planned cells and 16 is the count of the accepted range nearest the plan. Two assertions that judged
random start states before the reset now wait for it. Synthesis gives 101,845 cells (14,455 registers) and
15,071.7 um2 (synth-3 at 9e081b2; release-1 at 4000a85 gave the same). At 52% utilization with scan flops the outline
is 149.688 um wide and 209.520 um tall (ratio 1.400, 31,363 um2; final-4 and release-1), within the locked goals of at most 31,961 um2 and a ratio of 1.39 to 1.41. The plan's floorplan section
gives the derivation and a table of cells per unit. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Each figure names its run (see `runs/runs.rst`). release-1 is the release run at 4000a85 from a clean checkout:
synthesis, the layout flow, the views, the whole sign-off and the project checks. Its layout is that of final-4 (the
same DEF, netlist and chain file; the GDS differs only in its dates), and its figures equal those of signoff-4, the
recorded whole run at 7f7f699, and of checks-4. synth-3 and final-4 are the first runs of the 16-entry RTL frozen at
6d147a4.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.0 GHz; func, shift and capture | met in every mode and corner: worst +20.2 ps (func, SS; outputs +60.2 ps); shift +900 ps and capture +849 ps at SS | release-1 |
| Hold, FF and every corner | no negative slack, 8 ps uncertainty | met in every mode and corner: worst +13.5 ps at FF | release-1 |
| Port budgets, uncertainty, derates | as specified, every mode | sign-off's sdc, constrained and exceptions checks pass (30, 26 and 3 items) | release-1 |
| Clocks at the port registers | near their mean arrival (sign-off: within 5% of the period) | within 11.5 ps of the mean at every corner (limit 50 ps); clock slew at most 27 ps at TT (limit 60) | release-1 |
| Read throughput | 2.0 requests per cycle | 2.000 | bench `+test=read_throughput`, release-1 |
| Write copies, triple-replicated writes | 4.0 per cycle | 4.000 | bench `+test=write_workload`, release-1 |
| Request to first egress copy | at most 12 cycles | 10 | bench `+test=latency`, release-1 |
| Last ack to completion | at most 6 cycles | 6 | bench `+test=latency`, release-1 |
| Coverage | 90% of lines and branches | lines 99.59%, branches 98.08%, no exclusions; mutants 29 of 30 caught | release-1 |
| Cells | about 50,000 (estimate); sign-off allows 1.5 times the locked 100,000 | 101,845 at synthesis; the plan gives the size of each unit | release-1 |
| Outline | 1.4 times as tall as wide, 52% utilization; at most 31,961 um2, ratio 1.39 to 1.41 | 149.688 x 209.520 um (1.400, 31,363 um2), 52% by the floorplan's estimate, 56% after hold repair | release-1 |
| Keep-out | 25 um square at (0.4 W, 0.6 H), 2 um halo, no cells or M1 to M4 | blocked for cells and M1 to M4 routing; `make floorplan-check` passes | release-1 |
| Pins and layers | requests and completions west, egress and acks east, M4 and M6; signals M1 to M7 | as specified; `make floorplan-check` and sign-off's routing check pass | release-1 |
| SLVT share | at most 25% of cells | 0 of 114,795 cells (`make vt-share`) | release-1 |
| Scan | 16 chains, 4 per group, within 5%, lockup latch at each crossing | 16 chains of 903 and 904 flops, 9 lockup latches; shift simulation from the hand-off chain and group files passes | release-1 |
| Hold-fix buffers | under 8% of cell area, both modes | 1.57% (3,448 buffers, 237.7 um2) | release-1 |
| Static IR drop, functional peak | 3% per rail at 1.25 times | 2.32% VSS, 1.78% VDD of 0.63 V at SS; 1.91% and 1.44% of 0.7 V at TT (`make ir-loads`); sign-off's IR check at 1.0 times: VDD 0.77%, VSS 1.27% of 0.7 V at 59.9 mW (limit 2.4%) | release-1 |
| Static IR drop, shift load | 3% per rail at 1.25 times | 0.81% VSS, 0.70% VDD at SS (group 2) | release-1 |
| No unknown control output after reset | four-state run | passes on the RTL, the synthesized and the final netlist (`make reset-x`, `make reset-x-netlist`) | release-1 |
| DRC, LVS | no class of error beyond a stock block's | both pass; routing 0 opens, 0 shorts, 0 rule violations | release-1 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, chains and groups | built by `make handoff`; `make handoff-check` passes; the committed text views equal the built ones (sign-off's rebuilt check) | release-1 |

## Using it

The tools the project needs: the synthesis, place-and-route, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives versions and which tool runs each step), `signoff` (the sign-off command), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and Rumur for `make model`.

| command | what it does |
|---|---|
| `.ci/run` (the test command; it runs `make ci`) | lock, design, bench, coverage and mutants beside the flow through placement; equivalence of the placed netlist with the RTL; floorplan and scan checks with their broken inputs; early sign-off on the placed DEF |
| `make synth`, `make place`, `make final` | the flow stage by stage into `build/fmr/`; a stage is redone when its inputs' content changes |
| `make signoff` | the flow to GDS, the bump feed points, the hand-off views, the whole sign-off (`SIGNOFF_JOBS=3` parallel tools; `SIGNOFF_ARGS=--release` for a release), and `make project-checks` |
| `make project-checks` | the project's own checks, each also on its broken input: floorplan, hold-buffer share, scan chains and shift simulation from the chain and group files, four-state reset run on the RTL and the netlists, IR of both loads at 1.0 and 1.25 times, SLVT share, read-back of the hand-off views |
| `make handoff` | the hand-off views of the routed block into `build/fmr/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain and group files); `make handoff-views` copies the text views into `views/` |
| `make ir-loads` | the static drop of the functional peak and the shift load at TT and SS, with maps and the shift schedule |
| `make run-pictures LAYOUT_RUN=name`, `make floorplan-table LAYOUT_RUN=name`, `make unit-sizes` | the pictures and the plan's tables of a layout run |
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

- The cell count is about twice the planned 50,000 (101,845 at synthesis with 16 range entries). Sign-off's size
  check passes against the locked 100,000 cells. The plan's unit table shows where the cells are: the two trackers
  hold 61% and the crossbar 17%, and every flop of the kit needs an inverter behind it where its true output is read.
- One mutant survives and stays listed: the write clock gate of lane 1's word-0 tracker context register file on the
  inverted clock writes half a cycle early. The tracker never reads and writes the same context entry in one cycle
  (a written slot is reserved, a read slot is expired or queued), so no port transfer can show it.
- The LEF obstructs M5 to M7 over the whole block, the keep-out included, because the block's straps and signal wires
  run there. The monitor can use M1 to M4 inside its square, but a route from it to the chip below M8 has not been
  planned.
- The committed Liberty views are about 6.5 MB each, since they carry the arcs of all three modes for 1,216 ports.
  The read-back check compares only the SS view with flat timing (worst port 7.4 ps apart, at `req0_tvalid`), the
  models leave out the one `-to` exception, and their delay arcs carry no derate (the integration notes list this).
- In release 1.0's functional IR activity 1,642 register bits that the write workload leaves without a value count
  as still. They now take their bank's toggle rate, and run base-1 (f180f1c) gave the same worst drop, 2.32%.
- The documents had a style pass against the project's style rule (brief engineering notes in complete sentences,
  results in tables, comments mostly short labels, each verification figure given once); the code (RTL, bench, scripts) had none
  beyond the removal of duplicated code, and was left as it is at release 1.0.
- CI (`.ci/run` with an empty HOME) passed on clean clones of 478f586 (ci-1), 9144a24 (ci-2) and 04a0aa8 (ci-3) in
  12.6, 12.7 and 14.9 minutes on this machine with nothing else running. The early sign-off's constraint audits take
  most of it, so its time follows the machine.
