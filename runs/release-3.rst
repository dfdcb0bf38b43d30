release-3: release 1.2 sign-off from a clean checkout
=====================================================

We cloned the repository at commit 20e32a7 into a new folder with no ``build/`` folder, copied the locked files into
the folder beside the clone where the sign-off command looks for them, and ran one command there with an empty
HOME::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It started at 10:40:14. Synthesis ended at 10:40:39 and the merged GDS was written at 10:53:23; the bump feed points
and the hand-off views followed. The sign-off command, ``signoff run signoff/fmr.toml -j 2 --release``, ran from
10:58:11 to 15:20:13 (4 h 22 min), and ``make -k project-checks`` followed it until 15:41:29. The whole command
exited 0. The machine's used memory peaked at 23.1 GB of 47 GB at 12:07:12 (samples every 30 seconds, the
run's ``memory peak:`` line). The CI run ci-15 ran beside it from 11:07:40 to 11:27:38; nothing else ran.

The layout is final-10: the routed DEF and the final netlist have the same SHA-256 sums as those of final-10 in the
working repository (b2631791..., 6c5df650...). The flow stages took 71 s (placement), 176 s (clock tree), 269 s
(routing), 222 s (routed hold repair) and 169 s (final report) at eight threads. Global route in the route stage:
899 GCell edges over the reduced capacity before setup repair and 750 after, all with free tracks, as in final-10.

The sign-off run ended with this verdict line::

    SIGNOFF PASS fmr: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check passed (its three items: no locked file missing or changed, no pending row off the locked list, every
locked limits file included). The record check compared the run's 23 main figures with ``runs/signoff.csv`` of
signoff-8 and passed (23 of 23). The figures read from the run's ``report.json``: power 39.2681 mW, setup slack 30.508
ps (func, SS), hold slack 12.267 ps (FF), die 31,960.29 um2, 105,519 cells at synthesis, 1,156,221.0 um of wire, port
skew 18.4 ps, 10 exceptions, all equal to signoff-8. The project checks that followed passed, and each failed on its
broken input: floorplan 0 faults; hold-fix buffers 5,209, 2.14% of cell area; scan report and shift simulation pass,
with 184 captured bits unknown, each traced to a macro's read data; four-state reset run with all 14 control bits
known on the RTL, the synthesized and the final netlist; IR worst 2.48% (func, VSS, SS, 1.25 times), shift at most
0.97%; SLVT 0 of 127,430 cells; read-back of the hand-off views within 5.21 ps; spare list 1,496 cells in 88 clusters.

The sign-off command's notes on this run, which say what it left out or estimated:

* mutants: survivors 92, 94 and 105 (``rtl/fmr_egress_xbar.sv`` lines 328 and 338, the crossbar's copy selection)
  and 102 (``rtl/fmr_tracker.sv`` line 397, a write-select bit of lane 0's tracker stuck at 1), all control
  mutants; mutants 17 and 19 set aside by rule and redrawn.
* equiv and rtl: compared with ``scan_en`` at 0, the 16 scan outputs not compared; in the RTL check 6 of 49,836
  compare points, address inputs of lane 1's descriptor SRAMs, rest on 20,000 random cycles.
* crossings: ``rst_n`` listed with its reason and not verified; the shift mode not searched; structure only.
* lvs and drc: the SRAM and register-file macros are black boxes taken as their LEF pins; LVS traced the GDS's metal
  and vias to the cells' pins without a device deck; DRC ran its deck on 71 of 352 windows, and 94,349 markers in 15
  rules that stock blocks break too are not judged.
* power and ir: no glitch power; the macros' power is what Liberty and the configuration give; the drop is static
  with ideal supplies at the 270 VDD and 214 VSS feed points.
* slack and corners: paths through the macros are estimates, their views being typical only; one set of RC rules
  serves both corners. electrical: no fanout limit. routing: nets with a non-default rule held to the LEF's spacing.
* coverage: one point in constant code not counted. goals: the claimed goal figure is not judged.
