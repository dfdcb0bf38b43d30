# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table to a memory node, steers reads to
the least-loaded healthy replica and fans writes out to up to three replicas, sends transport descriptors on four
streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and about 106,000 cells,
with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="240" alt="routed layout of fmr">

The routed layout of run final-1 (lane 0's macro row along the south edge, lane 1's along the north, the monitor
keep-out at 40% of the width and 60% of the height).

**Status: not signed off.** The first whole sign-off run (signoff-1) is recorded with its misses in
`signoff/pending` and `runs/signoff-1.rst`. RTL freeze has not been declared.

## Targets and results

Figures come from the run named in each row (see `runs/runs.rst`); signoff-1 is commit d3c2f01 on the layout of
final-1.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, setup, SS 0.63 V 100 C with OCV | 1.0 GHz in func, shift and capture | met in every mode and corner (setup items pass) | signoff-1 |
| Hold, FF and every corner | no negative slack | met except rst_n into the reset synchronizer in capture (-41 ps); constraint corrected, not re-run | signoff-1 |
| Read throughput | 2.0 requests per cycle | 2.000 | bench `+test=read_throughput`, d3c2f01 |
| Write copies, triple-replicated writes | 4.0 per cycle | 4.000 | bench `+test=write_workload`, d3c2f01 |
| Request to first egress copy | at most 12 cycles | 10 | bench `+test=latency`, d3c2f01 |
| Last ack to completion | at most 6 cycles | 6 | bench `+test=latency`, d3c2f01 |
| Cells | about 50,000 (estimate); ceiling 100,000 | 106,024 at synthesis; sign-off's size check passes | synthesis of dc24a91 |
| Outline | 1.4 times as tall as wide, 52% utilization | 151.8 x 212.8 um (1.40); 52.6% at global placement, 53.9% after legalization | final-1 |
| Keep-out | 25 um square at (0.4 W, 0.6 H), 2 um halo, no cells or M1 to M4 | blocked for cells and M1 to M4 routing; checked by `make floorplan-check` | final-1 |
| Pins | requests and completions west, egress and acks east, M4 and M6 | as specified; checked by `make floorplan-check` | final-1 |
| SLVT share | at most 25% of cells | 0% (synthesis and repair offer no SLVT cell) | final-1 |
| Scan | 16 chains, 4 per group, within 5%, lockup latch at each crossing | 16 chains of 843 to 844 flops, 8 crossings, 8 latches | place of 663d38b |
| Hold-fix buffers | under 8% of cell area | 1.56% (3,505 buffers, 244 um2) | final-1 |
| Static IR drop, functional load | 3% at 1.25 times (2.4% at 1.0 times) | see `runs/signoff-1.rst` | signoff-1 |
| Static IR drop, shift load | 3% at 1.25 times | not measured: the project's shift-load script is not written yet | none |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-1 |

## Using it

The tools the project needs: the synthesis, place-and-route, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives versions and which tool runs each step), `signoff` (the sign-off command), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and Rumur for `make model`.

| command | what it does |
|---|---|
| `.ci/run` (the test command; it runs `make ci`) | lock, design, bench, coverage and mutants beside the flow through placement; equivalence of the placed netlist with the RTL; floorplan and scan checks with their broken inputs; early sign-off on the placed DEF |
| `make synth`, `make place`, `make final` | the flow stage by stage into `build/fmr/`; a stage is redone when its inputs' content changes |
| `make signoff` | the flow to GDS, the whole sign-off, and the project's own checks (floorplan, hold share, scan shift simulation) |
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

- Sign-off misses of signoff-1, each in `signoff/pending` with its cause: gate-level simulation (the bench judged
  outputs before the reset had acted), structure (lockup latches, reserved constant outputs and ignored input bits not
  yet listed), crossings (the reset bypass mux of test mode is seen as a path from `rst_n` to every unit's reset
  register; the shift-mode entry for the functional inputs matches nothing), port buffers on 20 inputs, and capture
  hold on `rst_n`.
- The cell count is about twice the planned 50,000. Of 106,024 cells about 29,500 are flops and their output
  inverters (the kit's scan flop has only an inverted output); the two trackers and the crossbar hold most of the
  rest. `RANGE_ENTRIES` at 16 saves about 1,300 cells, so it stays at 24.
- Not yet written: the shift-load IR script, the four-state reset run, and the SLVT and IR figures as project scripts.
- CI took 35.6 minutes on a clean clone of a7d6fa4 while a whole sign-off ran beside it, against an aim of 20; the early sign-off's constraint audits at SS take most of it.
- RTL freeze has not been declared; the second review's five cases are answered in `doc/design_review.rst`.
