# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table of 16 entries to a memory node,
steers reads to the least-loaded healthy replica and fans writes out to up to three replicas, sends transport
descriptors on four streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and
about 106,000 cells, with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="420" alt="placed cells of fmr by unit">

The placed cells of run final-10 by unit, without wires (`make run-pictures LAYOUT_RUN=final-10` at 3810313, on the
layout built from 1482097): the node-group SRAM at the west end of each macro row and the context register files at
the east, lane 0's tracker in the south band between them, lane 1's in the north band, the crossbar at the east edge
between the lanes and replica steering west of it, with the monitor keep-out at 40% of the width and 60% of the
height. final-10 is the layout of release 1.2: release-3 at 20e32a7 rebuilt it with the same routed DEF (SHA-256
b2631791...). The routed layout and the global-route congestion of the same run are in `runs/images/`.

**Status: release 1.2 is commit 20e32a7, signed off (run release-3). `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean clone with an empty HOME and the locked files beside it printed `SIGNOFF PASS
fmr: 30 passed; not applicable: frozen, antenna, levels, faults`, with the lock check and the record check (23 of 23
against signoff-8) passed, and the project checks passed. Release 1.2 holds the tracker repairs (1482097) and their
layout final-10.**

- Release 1.0 (`doc/release.rst`): run release-1 printed `SIGNOFF PASS fmr: 30 passed`.
- Release 1.1 gates the register clocks for power. Its layout is final-6 (RTL at 4e5e64b). signoff-7 printed
  `SIGNOFF PASS fmr: 29 passed` with `--record`, and release-2 from a clean clone of f30ef54 printed the same with
  the record check 23 of 23 (`runs/release-2.rst`).
- The release 1.2 layout work (macro rows judged at global route, the flow timed with sign-off's references, spare
  cells) is in final-7 to final-9 (`runs/rows.rst`, `runs/final-8.rst`) and is carried into final-10.
- signoff-8 ran `make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=2` in the working repository from 06:13 to
  10:17 (4 h 4 min, project checks included, which passed), beside CI and a light-load power run; the machine's used
  memory peaked at 30.1 GB. `runs/signoff.csv` holds its record and `runs/signoff-8.rst` an excerpt.
- Release 1.2 (`doc/release.rst`): release-3 cloned 20e32a7 and ran from 10:40 to 15:41 (sign-off 4 h 22 min, at two
  tools at a time, beside CI run ci-15); the machine's used memory peaked at 23.1 GB. Its routed DEF and final netlist
  have the same SHA-256 sums as final-10's, and its figures equal signoff-8's (`runs/release-3.rst`).

## RTL changes since release 1.1

Commit 1482097 repairs the completion tracker, with a test for each fault (70b04c0, folded into the bench's twelve
runs in 87498f3):

- Completions leave in the order in which their slots became ready. Slots join a queue of 128 slot numbers per lane
  (`fmr_order_queue`, up to six joins a cycle) in the cycle after they complete, where before they joined one a cycle,
  lowest slot first, and a ready completion could wait without bound. Expired slots take the context read port in
  the order in which they expired, because the sweep waits at the start of an epoch while an expiry waits.
- After `rst_n` each tracker drops acks and allocates nothing for 2,304 cycles, the timeout interval at the largest
  epoch length, instead of 768, so an ack of a copy sent before the reset never completes a new request.
  `reqN_tready` first rises at `r + 2,308`.
- While a retry decision waits, neither lane takes a row credit, so a timed-out read's reissue is no longer starved
  by new requests on a full stream.
- The capture-mode hold check from `rst_n` into the reset synchronizer's first stage is restored; the flow repairs
  hold in the capture mode too.

Synthesis of final-10 (1482097) gives 105,529 cells (16,093 registers) and 15,986.6 um2, against 101,690 cells and
15,184.9 um2 in release 1.1 (final-6). At the specification's 52% utilization the outline would exceed the locked die-area limit of 31,961 um2, so the
floorplan holds it at the limit (150.984 x 211.680 um) and the netlist fills 54.3% (`signoff/pending`, row
`utilization`). final-10 is a new run of the whole flow, whose scripted last stage (`flow/eco.tcl`) repairs hold on
the routed database; no ECO outside the flow and no metal-only change was made,
so no such script or patch is left out of the build. The RTL was frozen for release 1.0 at 6d147a4 (`runs/final-4.rst`); since then an
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Each figure names its run (see `runs/runs.rst`). The release 1.1 column gives signoff-7, the whole recorded sign-off
of final-6 at 0224e12, unless a row names another run; release-2 at f30ef54 gave the same figures. The release 1.2
column gives signoff-8, the whole recorded sign-off of final-10 at 99689af, unless a row names another run; the
project checks checks-10 and the light-load run power-4 ran on the same layout at the same commit, and the release
run release-3 at 20e32a7 gave the same sign-off figures and project-check figures on the same layout. final-10 was built
from the flow inputs of 1482097. Release 1.0's figures are in `doc/release.rst`.

| target | specification | release 1.1 (signoff-7, final-6) | release 1.2 (signoff-8 at 99689af, final-10) |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz; func, shift and capture | worst +5.4 ps (func, a scan input); shift +838, capture +783 ps | worst +30.5 ps (func); shift +816.7, capture +775.9 ps |
| Hold, FF and every corner | no negative slack, 8 ps uncertainty | worst +9.6 ps | worst +12.3 ps in every mode; `rst_n` into the reset synchronizer in capture +16.8 ps at FF, with no exception |
| Hold-fix buffers | under 8% of cell area | 6,135, 2.66% | 5,209, 2.14% (checks-10) |
| Power, triple-write workload, func, TT | reported | 45.00 mW over 6,093 ns | 39.27 mW over 7,629 ns, the same traffic after a longer quiet time (power-5) |
| Power, light load (latency run) | reported | 11.155 mW (power-3) | 12.542 mW (power-4) |
| Port budgets, uncertainty, derates | as specified, every mode | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass; 10 exceptions |
| Clocks at the port registers | within 5% of the period of their mean | within 24.9 ps | port skew 18.4 ps, clock skew 42.7 ps, clock slew 28.1 ps |
| Read throughput, write copies, latencies | 2.0 requests, 4.0 copies per cycle; 12 and 6 cycles | 2.000, 4.000; 10 and 6 | 2.000, 4.000; 10 and 6 |
| Completion order, quiet time, reissues | interface, Completion status, `rst_n`, Timeout and reissue | tests failed (tests-1) | `completion_order`, `stale_ack`, `reissue_starve` pass; `reqN_tready` first high at r + 2,308 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.81%, 98.48%; 30 of 30, control 16 of 20 | 99.82%, 98.54%; 100%, control 80% (16 of 20) |
| Cells at synthesis | 1.5 times the locked 100,000 | 101,690 | 105,519 (sign-off's count); size passes |
| Outline | ratio 1.39 to 1.41, at most 31,961 um2, 52% | 150.336 x 210.600 um, 52% | 150.984 x 211.680 um (31,960.3 um2, ratio 1.402), 54.3%: utilization missed, listed |
| Keep-out and monitor access | 25 um square, 2 um halo | pass | pass (checks-10) |
| Scan | 16 chains within 5%, lockup latches | 903 and 904 flops, 9 latches | 1,005 and 1,006 flops, 9 latches; shift simulation passes (checks-10) |
| IR drop, both loads | 3% per rail at 1.25 times | 2.51% func, 1.01% shift | 2.48% func, 0.97% shift at SS, 1.25 times (checks-10); sign-off's ir 1.01% at 1.0 times |
| SLVT share | at most 25% | 0% | 0% (checks-10) |
| DRC, LVS, equivalence, gatesim, four-state reset | as specified | pass | pass; electrical passes; four-state reset passes on RTL and netlists (checks-10) |
| Hand-off views | built and read back | rebuilt 9 of 9 | rebuilt passes; read-back within 5.21 ps (checks-10) |
| Routed wire | reported | 1,212,394 um | 1,156,221 um |
| Spare cells | about 1% of cell area, grid of at most 25 um | none | 88 clusters, 1,496 cells (`make spare-check`, checks-10) |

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

Closed in the tracker repairs, each in signoff-8 at 99689af on final-10 unless named: completion and expiry order
(`completion_order`), the quiet time after `rst_n` (`stale_ack`, `reset`), reissue starvation (`reissue_starve`),
all passing in repair-1 at 1482097 and again in signoff-8 and release-3 after failing in tests-1 at 70b04c0; the capture hold check
of `rst_n`, restored and met at +16.8 ps at FF; the two false comments (1482097); and every target in the table above
except utilization. The fall of the triple-write power from 44.67 mW (final-9) to 39.27 mW is traced in power-5 at
20e32a7: the bench's workload runs 7,629 cycles instead of 6,093, since it waits out the quiet time of 2,304 cycles
after `rst_n` (768 before), and the same traffic's energy (299.6 nJ against 274.2 on final-6) is spread over more
cycles (`runs/power-5.rst`). The plan names release 1.2's RTL (1482097), its netlist of final-10 and the register,
gate and clock-tree power of final-10: 11.3 of 39.27 mW on the triple-write workload (signoff-8, power-5) and 10.6 of
12.54 mW on the light latency run (power-4, split in power-6 at 2c30a3f, `runs/power-6.rst`). What stands open, each with a pointer to its record (the aims also in `signoff/pending`):

- Utilization: 54.3% against the specification's 52% (final-10 at 1482097, floorplan check of checks-10), because
  the locked die-area limit, set from the release 1.1 netlist, leaves no room for the 802 um2 that the completion
  order adds (`signoff/pending`, `runs/final-10.rst`).
- The flow does not see slews on the `scan_en` buffer tree, which is a constant in every mode of its timer; final-9,
  rebuilt at ce75921, failed sign-off's electrical check on six pins of that tree (electrical-9). final-10 has no slew
  over its limit, by sign-off's check in signoff-8 and by a probe on the flow's SPEF (`runs/final-10.rst`).
- The aims of the release 1.2 layout work, not part of the tracker repairs, in final-10 at 1482097: global route over
  the reduced capacity (899 and 750 edges), routed wire 1,156,221 um against 1,091,000, hold buffers at 2.14% of cell
  area against 1.57% (`signoff/pending`, `runs/rows.rst`, `runs/final-8.rst`).
- The flow's timer reads output paths 45 ps more pessimistic than sign-off in setup and 17 to 20 ps in hold on
  final-8 at bae145a; the cause is not traced (`runs/final-8.rst`, `runs/timer-1.rst`).
- Mutants that survive, listed and unchanged: four control mutants of sign-off's mutant check in signoff-8, release-3 and
  repair-1, `rtl/fmr_egress_xbar.sv` lines 328 (two) and 338 and `rtl/fmr_tracker.sv` line 397, and signoff-4's
  context-regfile clock mutant.
- The `stale_ack` test's second phase, which returns old acks for new copies with equal fields, finds no such copy on
  the repaired design (repair-1 at 1482097), since no new copy leaves within 2,304 cycles of the reset; the test
  still fails on a quiet time of 768 cycles (tests-1, `runs/final-10.rst`).
- The expiry work-off bound of the interface (a retry every three to five cycles per lane, so 5k cycles for a burst
  of k) comes from the gaps measured by a bench monitor in repair-1 at 1482097, not from a proof.
- From release 1.0: the cell count is about twice the planned 50,000; sign-off's size check passes against the locked
  100,000 (`doc/release.rst`).
- CI (`.ci/run` with an empty HOME) passes on clean clones: ci-15 on c281b6d in 1,198 s beside release-3, and ci-16
  on 702faa6, the release note's commit, in 1,108 s, and ci-17 on 0272c5c, the plan's correction, in 1,040 s
  (`runs/runs.rst`).
- No run is going on at the end of this session.
