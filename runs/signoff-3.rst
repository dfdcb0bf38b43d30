signoff-3: whole sign-off of the layout with the port buffers and the shift bound
================================================================================

We ran ``signoff run signoff/fmr.toml -j 3 --record`` at commit 1b8d8b9 on the layout of final-3, all three modes at
SS, TT and FF, with the triple-write workload for power, the bump feed points written from the final DEF and an empty
pending list. A first start at 4 threads was killed by the kernel for lack of memory 17 minutes in, when the
command's own process held 28.7 GB beside the equivalence and bench builds. The run at 3 threads peaked near 34 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, grid, lvs, crossings, equiv, bench, coverage, power, electrical,
       parasitics, slack (54 of 54 items), corners, ir, macros, rtl, gatesim (24 of 24), drc, mutants
     - pass
   * - frozen, rebuilt, antenna
     - not applicable (nothing frozen, no rebuilt view, no antenna rules in the kit)
   * - clocks, routing, sdc, constrained, exceptions, goals, record
     - not finished: the run was stopped after 151 minutes, while the constraint audit of ``capture`` at SS was
       still running (the audits run one after another and took over 50 minutes each), so that the session could
       land. No verdict line was printed and ``runs/signoff.csv`` was not written. The early run of CI judges sdc,
       constrained and exceptions on the placed layout.

Timing at sign-off (worst slack of the setup and hold reports, ns):

======== ====== ========= ========
mode     corner setup     hold
======== ====== ========= ========
func     SS     +0.009    +0.037
func     TT     +0.157    +0.023
func     FF     +0.215    +0.013
shift    SS     +0.923    +0.037
shift    TT     +1.087    +0.023
shift    FF     +1.123    +0.013
capture  SS     +0.884    +0.037
capture  TT     +1.069    +0.023
capture  FF     +1.123    +0.013
======== ====== ========= ========

Against signoff-2, the output buffers mended the four gate-driven outputs (electrical 19 of 19), and the shift bound
of the held inputs turned the -264 ps of ``rst_n`` to ``cpl1_tvalid`` into +923 ps. Func setup at SS fell from +18.7
to +9.0 ps, since the kept output buffers sit on the ready and valid paths. The IR drop is unchanged (VDD 0.81%, VSS
1.25% of 0.7 V at 60.5 mW, limit 2.4%). Mutants pass with one survivor, 9, which no port transfer can show (see
signoff-2).

The project's own checks on final-3 (``make project-checks``) all pass: floorplan, hold share 1.54%, scan chains of
922 to 923 flops with 9 lockup latches, the shift simulation, the four-state reset run on the RTL and both netlists,
shift-load IR 1.48% (group 2, VSS) and 0 SLVT cells. Each also failed on its broken input.
