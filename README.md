# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table of 16 entries to a memory node,
steers reads to the least-loaded healthy replica and fans writes out to up to three replicas, sends transport
descriptors on four streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and
about 102,000 cells, with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="420" alt="placed cells of fmr by unit">

The placed cells of run final-6 by unit, without wires (`make run-pictures LAYOUT_RUN=final-6`, committed at ed51324;
signoff-7 at 0224e12 and release-2 at f30ef54 rebuilt the same layout with the same DEF sum, so the picture is current): lane 0's tracker in
the south band along its macro row, lane 1's in the north band along its own, the crossbar at the east edge between
them and replica steering west of it, with the monitor keep-out at 40% of the width and 60% of the height. The routed
layout and the global-route congestion of the same run are in `runs/images/`.

**Status: release 1.1 is commit f30ef54, signed off (run release-2); release 1.0 is commit 4000a85, signed off (run release-1).**
Run release-1 cloned 4000a85 into an empty build folder and ran the whole flow and sign-off, which printed
`SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults`; `doc/release.rst` is its release
note. Release 1.1 gates the register clocks to cut power. Its layout is final-6 (RTL at 4e5e64b, where the gated
banks became packed arrays because sign-off's RTL reader could not map them as unpacked arrays with one write clock
per element; `runs/final-6.rst`). Run signoff-7 rebuilt final-6 at 0224e12 into an empty build folder, with the same
DEF and netlist sums, and its whole sign-off with `--record` printed
`SIGNOFF PASS fmr: 29 passed; not applicable: frozen, antenna, levels, faults, record`, at 45.00 mW (24.9% below
release 1.0); the project checks that followed passed (`runs/signoff-7.rst`). Its figures are in
`runs/signoff.csv`. Run release-2 cloned f30ef54 into an empty build folder with an empty HOME and ran
`make signoff THREADS=8 SIGNOFF_ARGS=--release`: `SIGNOFF PASS fmr: 29 passed; not applicable: lock, frozen,
antenna, levels, faults` (lock: no copy of the locked files beside the clone), record 23 of 23 against signoff-7,
the same DEF and netlist sums as final-6, project checks passed, 4 h 28 min, used memory peak 19.5 GB of 47
(`runs/release-2.rst`). The release note's 1.1 section in `doc/release.rst` gives the power split before and after.

Closed in release 1.0: the 16-entry RTL and its re-freeze, the outline goals, timing in every mode and corner, clocks
at the port registers, IR of both loads at 1.25 times, DRC, LVS and routing, scan, hold buffers, SLVT share, the
hand-off views with their read-back check, the release from a clean checkout, and the Murphi models (`make model`,
run model-1 at 22af78f).

Closed in the release 1.1 work, on final-6 in signoff-7 at 0224e12 unless named: the whole recorded sign-off
(SIGNOFF PASS), the power aim (45.00 mW against at most 47.9), the light-load figure (11.155 mW, power-3), every
target of release 1.0 kept, and the review findings on release memory (`SIGNOFF_JOBS=2`, signoff-7 peak 18.2 GB),
Liberty per corner, monitor access, IR unknown bits, functional paths in the excerpt, the GDS comparison (run base-1)
and the unknown captured bits, and the release from a clean checkout (release-2, peak 19.5 GB). Open: the review's
floorplan finding in its strict form (see Open).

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

Each figure names its run (see `runs/runs.rst`). release-1 is the release run of 1.0 at 4000a85 from a clean checkout,
with the whole sign-off and the project checks. The release 1.1 column gives signoff-7, the whole recorded sign-off
of final-6 at 0224e12 with the project checks after it, unless a row names another run: power-3 is the light-load
power check on the same layout at 0224e12, power-1 the power of release 1.0 rebuilt at f180f1c. The release run of
1.1, release-2 at f30ef54, gave the same sign-off figures as signoff-7 (its record check passed, 23 of 23).

| target | specification | release 1.0 (release-1) | release 1.1 (signoff-7 on final-6; release-2 at f30ef54 equal) |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz; func, shift and capture | met everywhere: worst +20.2 ps (func, SS) | met everywhere: worst +5.4 ps (func, SS, a scan input); worst functional end +22.0 ps; shift +838 ps, capture +783 ps |
| Hold, FF and every corner | no negative slack, 8 ps uncertainty | worst +13.5 ps at FF | worst +9.6 ps at FF |
| Power, triple-write workload, func, TT | release 1.1 aim: at most 47.9 mW, 20% below 1.0 | 59.88 mW (power-1) | 45.00 mW, 24.9% below |
| Power, light load (latency run) | given beside the aim | 30.32 mW (power-1) | 11.155 mW, 63% below (power-3) |
| Port budgets, uncertainty, derates | as specified, every mode | sdc, constrained, exceptions pass | sdc 30, constrained 26, exceptions pass |
| Clocks at the port registers | within 5% of the period of their mean | within 11.5 ps (limit 50) | within 24.9 ps (limit 50); clock slew at most 26.2 ps |
| Read throughput, write copies | 2.0 requests, 4.0 copies per cycle | 2.000, 4.000 | 2.000, 4.000 (bench 16 of 16) |
| Latencies | at most 12 and 6 cycles | 10 and 6 | 10 and 6 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 99.59%, 98.08%; 29 of 30 | 99.81%, 98.48%; 30 of 30, control 16 of 20 |
| Cells at synthesis | sign-off allows 1.5 times the locked 100,000 | 101,845, 15,071.7 um2 | 101,690, 15,184.9 um2 (synthesis of signoff-7's build; sign-off counts 101,680) |
| Outline | ratio 1.39 to 1.41, at most 31,961 um2 | 149.688 x 209.520 um (31,363 um2) | 150.336 x 210.600 um (31,661 um2, 1.4009) |
| Keep-out and monitor access | 25 um square, 2 um halo, no cells or M1 to M4 | M1 to M4 kept free; no way out above | also no M8, M9 over the square, a well free of M5 to M7 and a corridor on M7 to the north edge; `make floorplan-check` passes and fails on its broken case |
| Pins and layers | as specified | pass | pass (`make floorplan-check`) |
| Scan | 16 chains within 5%, lockup latches | 903 and 904 flops, 9 latches | 16 chains of 903 and 904 flops, 9 latches |
| Hold-fix buffers | under 8% of cell area | 1.57% | 2.66% (6,135 buffers) |
| IR drop, both loads | 3% per rail at 1.25 times | 2.32% func, 0.81% shift | 2.51% func, 1.01% shift; sign-off's ir 1.12% at 1.0 times |
| DRC, LVS, equivalence | as specified | pass | pass; routing 0 opens, 0 shorts, 0 violations |
| Hand-off views | built and read back | pass | rebuilt 9 of 9; `make handoff-check` passes every corner and mode, worst 2.65 ps apart (limit 10), and fails on its broken views |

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

Release 1.1 is released (f30ef54, run release-2). What stands open, each item with a pointer to its record (the
floorplan finding is also in `signoff/pending`):

- The global route of final-6 runs over the reduced capacity on 2,845 GCell edges before repair, all with free tracks,
  and detailed routing is clean, so the strict form of the review's floorplan finding is not met (`gr-reduced`). The
  lane fences cause most of it, and 81% lies at the node-group SRAMs (`runs/nofence-1.rst`, `runs/congestion-1.rst`).
- final-6 has 22.6% more routed wire than release 1.0, mostly in logic nets and since final-5. Whether the lane guides
  or the gates' enables lengthen those nets has not been separated (`runs/wire-1.rst`).
- The flow's timer reads the scan inputs of gated chain heads against a clock reference early in shift at FF and pads
  them with hold buffers that sign-off does not need (6,135, 2.66% of cell area). They also set the worst func setup
  end at SS (+5.4 ps, a scan input). `runs/final-5.rst` gives the paths.
- Mutants, listed and unchanged: signoff-7's four control survivors, `rtl/fmr_egress_xbar.sv` lines 328 and 338 (three
  copy-selection terms) and `rtl/fmr_tracker.sv` line 382 (a write-select bit held at 1), and signoff-4's context-regfile
  clock mutant. Their tests come with the next change of function, since the bench is locked until then (`runs/signoff-7.rst`).
- From release 1.0: the cell count is about twice the planned 50,000, and sign-off's size check passes against the
  locked 100,000 (`doc/release.rst`, known limits of release 1.0).
- CI (`.ci/run` with an empty HOME) passes on clean clones, last in ci-11 on e8e5230 in 1,095 s (`runs/runs.rst`).
- No run is going on at the end of this session.
