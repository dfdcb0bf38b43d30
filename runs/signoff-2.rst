signoff-2: whole sign-off after the reset bypass fix and the post-route hold repair
================================================================================

We ran ``signoff run signoff/fmr.toml -j 4 --record`` at commit a4b0604 on the layout of final-2: the frozen RTL
(59e12ff), input port buffers, and the new eco stage that repairs hold on the routed wires. All three modes ran at
SS, TT and FF, with the triple-write workload for power and the bump feed points written from the final DEF. It ran
on 4 threads and spent most of its time in the constraint audits at SS (the shift audit alone ran for over 50
minutes).

The pending list still held the rows of signoff-1 for structure, crossings, capture hold and gate-level simulation.
All four now pass, and the command fails a pending row under which nothing fails, so those checks read FAIL with
"remove the row". The rows were removed after the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures, cause and next step
   * - lock, size, design, placement, grid, lvs, bench, coverage, equiv, parasitics, corners, macros, power, rtl, drc
     - pass
     - 
   * - ir
     - pass
     - VDD 0.80% (5.6 mV), VSS 1.25% (8.7 mV) of 0.7 V at 60.3 mW, limit 2.4%
   * - mutants
     - pass
     - 4 survivors listed: 9, 19, 97 and 100 (see below)
   * - structure, crossings, gatesim
     - every item passes
     - only the stale pending rows fail
   * - electrical
     - 18 of 19 items (open)
     - 4 outputs (``cpl0_tvalid``, ``egr1_tvalid``, ``req0_tready``, ``req1_tready``) are driven straight from an
       OAI21 gate
   * - slack
     - 52 of 55 items
     - output setup in ``shift``: ``rst_n`` to ``cpl1_tvalid`` misses by 264 ps at SS and 32 ps at TT; capture hold
       passes (stale row)
   * - clocks, routing, sdc, constrained, exceptions, goals, record
     - not finished
     - the run was stopped after 90 minutes, while the constraint audit of ``shift`` at SS was still running, so that
       the next whole run could start on the mended layout; nothing was recorded

Timing at sign-off (worst slack of the setup and hold reports, ns):

======== ====== ========= ========
mode     corner setup     hold
======== ====== ========= ========
func     SS     +0.019    +0.038
func     TT     +0.155    +0.023
func     FF     +0.217    +0.013
shift    SS     -0.264    +0.038
shift    TT     -0.032    +0.023
shift    FF     +0.102    +0.013
capture  SS     +0.886    +0.038
capture  TT     +1.070    +0.023
capture  FF     +1.126    +0.013
======== ====== ========= ========

Lines from the report::

    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: cpl0_tvalid, egr1_tvalid,
            req0_tready, req1_tready
    FAIL  slack        52 of 55 items passed
            fail output_setup/shift/SS: -0.26439 ns (at least 0), rst_n to cpl1_tvalid; 8 of 498 endpoints miss
    PASS  ir           2 of 2 items passed

The failing shift path runs from ``rst_n`` through its port buffer and the reset bypass cell (``u_reset_mux``, live in
test mode) down the reset tree to the OAI21 gates that mask the ready and valid outputs. The shift constraints gave
the held inputs one test_clk period (2.5 ns), of which the port budgets took 2 ns.

Fixes that followed
-------------------

- Placement puts a buffer, kept through repair, on each output that synthesis drives from a gate (8 outputs).
- The shift constraints bound the held functional inputs and ``rst_n`` by one shift period (10 ns). The tester
  changes them only between shift operations, which start at least one shift period apart.
- The bench gained ``+test=slots``, which kills survivors 19, 97 and 100 in the bench. Survivor 9 clocks the write
  gate of one context SRAM on the inverted clock, so the write lands half a cycle early. A word is written only for a
  reserved or retrying slot and read only for an expired or completing one, so no port transfer changes. The full
  transfer traces of all twelve runs were compared with and without it and are identical. It stays a listed survivor.
- The pending rows of structure, crossings, capture hold and gate-level simulation were removed.
