# zippeite-fmr

The far-memory address router of the disaggregation NIC: one flat ASAP7 block (`fmr`) at 1.0 GHz that takes host
requests on two 128-bit lanes, maps each far address through a sorted range table of 16 entries to a memory node,
steers reads to the least-loaded healthy replica and fans writes out to up to three replicas, sends transport
descriptors on four streams, and tracks every request until its acknowledgments return. It holds ten SRAM macros and
about 102,000 cells, with scan in 16 chains on four staggered shift clocks.

<img src="doc/images/fmr_layout.png" width="420" alt="placed cells of fmr by unit">

The placed cells of run final-5 by unit, without wires (`make run-pictures LAYOUT_RUN=final-5`): lane 0's tracker in
the south band along its macro row, lane 1's in the north band along its own, the crossbar at the east edge between
them and replica steering west of it, with the monitor keep-out at 40% of the width and 60% of the height. The routed
layout and the global-route congestion of the same run are in `runs/images/`.

**Status: release 1.0 is commit 4000a85, signed off; release 1.1 is in progress and not signed off.** Run release-1
cloned 4000a85 into an empty build folder and ran the whole flow and sign-off, which printed
`SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults`; `doc/release.rst` is its release
note. Release 1.1 gates the register clocks to cut power. Its RTL, floorplan and views are committed, and its first
layout final-5 (built at ddf2129, rebuilt identically at caf0533) has passed sign-off's slack, electrical and power checks run alone and the CI checks, with the power of
the triple-write workload down 24.8% to 45.02 mW. The whole sign-off with `--record` and the release run from a
clean checkout have not run on it yet. No run is going on at this commit.

Closed in release 1.0: the 16-entry RTL and its re-freeze, the outline goals, timing in every mode and corner, clocks
at the port registers, IR of both loads at 1.25 times, DRC, LVS and routing, scan, hold buffers, SLVT share, the
hand-off views with their read-back check, the release from a clean checkout, and the Murphi models (`make model`,
run model-1 at 22af78f).

## RTL freeze

Release 1.1 changes the frozen RTL for power, with the reason in the plan's section on register clock gating: 379
clock gates on the register banks that hold their value in most cycles, with no change at the ports. Synthesis gives
103,052 cells (14,455 registers) and 15,294.5 um2 (synthesis of final-5 at ddf2129), against 101,845 cells and 15,071.7 um2 in release 1.0.
The gates and their enables add cells, and the banks that now load on a gated clock lose their hold multiplexers.
The outline follows the netlist: 150.768 x 210.600 um (31,751.7 um2, ratio 1.397), within the locked goals.

The text below on the freeze is that of release 1.0.


The RTL is frozen at commit 6d147a4. The range table went from 24 to 16 entries there, because synthesis had given
about twice the planned cells and 16 is the count of the accepted range nearest the plan. Two assertions that judged
random start states before the reset now wait for it. Synthesis gives 101,845 cells (14,455 registers) and
15,071.7 um2 (synth-3 at 9e081b2; release-1 at 4000a85 gave the same). At 52% utilization with scan flops the outline
is 149.688 um wide and 209.520 um tall (ratio 1.400, 31,363 um2; final-4 and release-1), within the locked goals of at most 31,961 um2 and a ratio of 1.39 to 1.41. The plan's floorplan section
gives the derivation and a table of cells per unit. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Each figure names its run (see `runs/runs.rst`). release-1 is the release run of 1.0 at 4000a85 from a clean checkout,
with the whole sign-off and the project checks. The release 1.1 column comes from the layout final-5 of the gated RTL
(built at ddf2129 and rebuilt byte for byte at caf0533 after the style merge), from sign-off checks run alone
on it (`--only slack,electrical` and `--only power`, runs final-5 and power-2), from the CI checks on a clean clone
(ci-4) and from `make project-checks` (checks-5). A blank means that the check has not run on final-5 yet.

| target | specification | release 1.0 (release-1) | release 1.1 work (final-5) |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz; func, shift and capture | met everywhere: worst +20.2 ps (func, SS) | met everywhere: worst +10.2 ps (func, SS, a scan input to an SI pin); slack 54 of 54 |
| Hold, FF and every corner | no negative slack, 8 ps uncertainty | worst +13.5 ps at FF | worst +13.5 ps at FF (func), +14.0 ps (shift) |
| Power, triple-write workload, func, TT | release 1.1 aim: at most 47.9 mW, 20% below 1.0 | 59.88 mW (power-1) | 45.02 mW, 24.8% below (power-2) |
| Power, light load (latency run) | given beside the aim | 30.32 mW (power-1) | 11.25 mW, 63% below (power-2) |
| Port budgets, uncertainty, derates | as specified, every mode | sdc, constrained, exceptions pass | sdc 30, constrained 26, exceptions 3 pass on the placed layout (ci-4, early run) |
| Clocks at the port registers | within 5% of the period of their mean | within 11.5 ps (limit 50) | |
| Read throughput, write copies | 2.0 requests, 4.0 copies per cycle | 2.000, 4.000 | 2.000, 4.000 (bench on the RTL, ci-4) |
| Latencies | at most 12 and 6 cycles | 10 and 6 | 10 and 6 (ci-4) |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 99.59%, 98.08%; 29 of 30 | pass (ci-4); the units' and tracker's own runs gave 26 and 27 of 30, control 17 of 20 |
| Cells at synthesis | sign-off allows 1.5 times the locked 100,000 | 101,845, 15,071.7 um2 | 103,052, 15,294.5 um2 |
| Outline | ratio 1.39 to 1.41, at most 31,961 um2 | 149.688 x 209.520 um (31,363 um2) | 150.768 x 210.600 um (31,752 um2, 1.397) |
| Keep-out and monitor access | 25 um square, 2 um halo, no cells or M1 to M4 | M1 to M4 kept free; no way out above | also no M8, M9 over the square, a well free of M5 to M7 and a corridor on M7 to the north edge; `make floorplan-check` passes and fails on its broken case (checks-5) |
| Pins and layers | as specified | pass | pass (`make floorplan-check`, checks-5) |
| Scan | 16 chains within 5%, lockup latches | 903 and 904 flops, 9 latches | 16 chains, longest 904, 9 latches (checks-5) |
| Hold-fix buffers | under 8% of cell area | 1.57% | 2.93% (7,355 buffers, checks-5) |
| IR drop, both loads | 3% per rail at 1.25 times | 2.32% func, 0.81% shift | |
| DRC, LVS, equivalence | as specified | pass | router: 0 violations; equivalence of the placed netlist passes (ci-4); DRC, LVS not run |
| Hand-off views | built and read back | pass | built and committed; `make handoff-check` passes every corner and mode within 10 ps and fails on its broken views (checks-5) |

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

Release 1.1 is not signed off. What stands open, from the checks run on final-5:

- The whole sign-off with `--record` and the release run from a clean checkout (`make signoff
  SIGNOFF_ARGS=--release`, which now keeps to one parallel tool and prints the machine's peak memory) have not run
  on the gated layout. Sign-off's slack, electrical and power checks passed there when run alone; the clocks, IR,
  DRC, LVS, gate-level simulation, equivalence of the final netlist, structure, crossings and rebuilt checks have not.
- `make project-checks` on final-5 (checks-5): floorplan, hold share, scan report, vt share, hand-off read-back and
  their broken cases pass. Three fail and stay open:
  - The scan shift simulation from the hand-off chain files reports 3,954 errors on the final netlist. The chains
    now run through flops behind the new clock gates; the simulation has no cell delays, and we suspect that a shift
    edge reaching a gated flop after its ungated neighbour has changed is read as an error. Not yet diagnosed.
  - The four-state reset run (`make reset-x`) prints PASS for the control outputs but exits 1, because the gate
    checks of the configuration unit and the crossbar compare unknown values after reset. The tracker's checks were
    changed to case equality for this; the other two were not yet.
  - `make ir-loads` stopped because the IR activity run hit the tracker's gate check on an unknown value. That check
    is fixed at this commit, but the IR figures of both loads have not been taken again on final-5.
- The flow's timer reads the scan input paths of gated chain heads against a clock reference 45.7 ps early in shift
  at FF, so the flow pads them with hold cells (7,355 hold buffers, 2.93% of cell area, against 3,448 in release 1.0)
  that sign-off does not need. `runs/final-5.rst` gives the paths.
- The global route of final-5 runs over the reserved 25% of capacity in 418 GCell edges, all with free tracks, in the
  trackers' bands (1,015 in release 1.0). Detailed routing ends with no violation.
- Mutants: the runs on the gated RTL catch 26 or 27 of 30 (at least 26 needed) and 17 of 20 in control logic (at
  least 14), against 29 of 30 in release 1.0. Survivors on the gated RTL: a crossbar queue gate's enable stuck at 1
  and a tracker slot gate's scan input inverted (both only cost power), a write-pointer bit behind a closed queue
  gate, three terms of the crossbar's copy selection, and mutants in the descriptor SRAM wrapper and the test clock
  generator. The bench is locked, so their better tests wait for the next functional job.
- The integration notes' pin and grid tables still come from final-4 and have not been regenerated for final-5.
- From release 1.0 and still open: the cell count is about twice the planned 50,000 (sign-off's size check passes
  against the locked 100,000), and one context-regfile clock mutant cannot be caught at the ports.
- CI (`.ci/run` with an empty HOME) passed on clean clones of bb05282 (ci-4, 13.9 minutes) and 2027065 (ci-5, about
  17 minutes).
