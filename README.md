# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table to a memory node, steers reads to
the least-loaded healthy replica and fans writes out to up to three replicas, sends transport descriptors on four
streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and about 104,000 cells,
with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="240" alt="routed layout of fmr">

The routed layout of run final-3 (lane 0's macro row along the south edge, lane 1's along the north, the monitor
keep-out at 40% of the width and 60% of the height).

**Status: not signed off.** RTL freeze is declared at commit 59e12ff (see below). The last whole sign-off run, signoff-3, passed every
check that finished (22 of them, slack, IR, DRC, LVS, crossings, gate-level simulation and mutants among them), and
none failed. It was stopped in its constraint audits at SS, so clocks, routing, sdc, constrained, exceptions, goals and
record have no verdict from it, and it printed no SIGNOFF line. `runs/signoff-3.rst` holds the record, and
`signoff/pending` is empty.

## RTL freeze

The RTL was frozen at commit 59e12ff, after the reset bypass was rebuilt from kit cells for the crossing check.
Synthesis of it gives 103,662 cells (14,767 registers) and 15,317 um2. At 52% utilization with scan flops the outline
is 150.984 um wide and 211.680 um tall (ratio 1.402, 31,960 um2), and the plan's floorplan section gives the
derivation. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and
coverage runs in CI.

## Targets and results

Each figure names its run (see `runs/runs.rst`). final-3 is the layout of fd02fd2, rebuilt with the same DEF at
1b8d8b9; signoff-3 is the whole sign-off run at 1b8d8b9 on that layout.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.0 GHz; func, shift and capture | met in every mode and corner: worst +9 ps (func, SS); shift +922 ps and capture +884 ps at SS | signoff-3 |
| Hold, FF and every corner | no negative slack, 8 ps uncertainty | met in every mode and corner: worst +12.6 ps at FF | signoff-3 |
| Port budgets, uncertainty, derates | as specified, every mode | pass in the early run of CI on the placed layout; not finished in signoff-3 | CI early run |
| Read throughput | 2.0 requests per cycle | 2.000 | bench `+test=read_throughput`, signoff-3 |
| Write copies, triple-replicated writes | 4.0 per cycle | 4.000 | bench `+test=write_workload`, signoff-3 |
| Request to first egress copy | at most 12 cycles | 10 | bench `+test=latency`, signoff-3 |
| Last ack to completion | at most 6 cycles | 6 | bench `+test=latency`, signoff-3 |
| Coverage | 90% of lines and branches | lines 99.4%, branches 97.4%, no exclusions | signoff-3 |
| Cells | about 50,000 (estimate) | 103,662 at synthesis; sign-off's size check passes | synthesis of 59e12ff, signoff-3 |
| Outline | 1.4 times as tall as wide, 52% utilization | 150.984 x 211.680 um (1.402), 52% by the floorplan's estimate, 55% after hold repair | final-3 |
| Keep-out | 25 um square at (0.4 W, 0.6 H), 2 um halo, no cells or M1 to M4 | blocked for cells and M1 to M4 routing; `make floorplan-check` passes | final-3 |
| Pins and layers | requests and completions west, egress and acks east, M4 and M6; signals M1 to M7 | as specified; `make floorplan-check` and sign-off's routing check pass | final-3, signoff-3 |
| SLVT share | at most 25% of cells | 0 of 116,122 logic cells (`make vt-share`) | final-3 |
| Scan | 16 chains, 4 per group, within 5%, lockup latch at each crossing | 16 chains of 922 to 923 flops, 9 crossings, 9 latches; shift simulation passes through every chain | final-3 |
| Hold-fix buffers | under 8% of cell area, both modes | 1.54% (3,435 buffers, 236.7 um2) | final-3 |
| Static IR drop, functional load | 3% at 1.25 times (2.4% at 1.0 times) | VDD 0.81% (5.6 mV), VSS 1.25% (8.7 mV) of 0.7 V at 60.5 mW; 1.56% at 1.25 times | signoff-3 |
| Static IR drop, shift load | 3% at 1.25 times | 1.48% (group 2, VSS, 9.35 mV of 0.63 V); `make shift-ir` | final-3 |
| No unknown control output after reset | four-state run | passes on the RTL, the synthesized and the final netlist (`make reset-x`, `make reset-x-netlist`) | final-3 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-3 |

## Using it

The tools the project needs: the synthesis, place-and-route, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives versions and which tool runs each step), `signoff` (the sign-off command), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and Rumur for `make model`.

| command | what it does |
|---|---|
| `.ci/run` (the test command; it runs `make ci`) | lock, design, bench, coverage and mutants beside the flow through placement; equivalence of the placed netlist with the RTL; floorplan and scan checks with their broken inputs; early sign-off on the placed DEF |
| `make synth`, `make place`, `make final` | the flow stage by stage into `build/fmr/`; a stage is redone when its inputs' content changes |
| `make signoff` | the flow to GDS, the bump feed points, the whole sign-off, and `make project-checks` |
| `make project-checks` | the project's own checks, each also on its broken input: floorplan, hold-buffer share, scan chains and shift simulation, four-state reset run on the RTL and the netlists, shift-load IR, SLVT share |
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
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the table of runs and the records of the runs that decided something |

## Open

- Sign-off needs one whole run that prints SIGNOFF PASS. The constraint audits at SS take over 50 minutes a mode
  on this block and run one after another, so a whole run takes about three hours on 3 threads (4 ran out of 47 GB).
  Clocks, routing and goals have not finished in any whole run yet, and record needs a finished run. Sdc, constrained
  and exceptions pass in the early run of CI on the placed layout.
- The cell count is about twice the planned 50,000 (103,662 at synthesis of the frozen RTL). Sign-off's size check
  passes against the locked size of 100,000 cells. About 29,500 cells are
  flops and their output inverters (the kit's scan flop has only an inverted output), and the two trackers and the
  crossbar hold most of the rest. `RANGE_ENTRIES` at 16 saves about 1,300 cells, so it stays at 24.
- One surviving mutant stays listed: the write clock gate of one tracker context SRAM on the inverted clock writes half
  a cycle early, and no port transfer changes in any bench run (traces compared in full). Timing analysis covers the
  clock edge, not the bench.
- The functional IR drop at 1.25 times is judged by sign-off's IR check at 1.0 times against 2.4% (3% / 1.25), not by a
  script of the project's own. The shift-load script reads power at SS and 0.63 V, sign-off's IR check at TT and
  0.7 V.
- With a random start state the tracker's assertion at `rtl/fmr_tracker.sv` line 247 fires on the first edge, before
  the reset has acted. Sign-off's bench runs start from its default and all-ones states and pass.
- CI (`.ci/run` with an empty HOME) passed on a clean clone of 6be9cb1 in 12.5 minutes on this machine while nothing
  else ran, within the aim of 20. It took 27.8 minutes at the landing of 20b03f0 on a busier machine, and the early
  sign-off's constraint audits at SS take most of it, so its time follows the machine.
