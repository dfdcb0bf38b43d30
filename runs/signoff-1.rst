signoff-1: first whole sign-off of the routed block
===================================================

We ran ``signoff run signoff/fmr.toml -j 4`` at commit d3c2f01 on the layout of final-1 (routed with 0 counted router
violations, GDS merged), all three modes at SS, TT and FF, with the triple-write workload for power and the bump feed
points of ``signoff/fmr.sources.toml``. The layout was rebuilt once more (same netlist, same scripts) a few minutes
after the run started, so the checks that read the GDS may have read the later copy. The run took over 100 minutes on
a loaded machine, most of it in the constraint audits at the SS corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and next step
   * - lock, size, design, placement, grid, lvs, equiv, bench, coverage, macros, parasitics, corners, power, rtl, drc
     - pass
     - 
   * - structure
     - 3 of 6 items
     - the 8 lockup latches, 172 constant outputs (reserved fields driven 0) and 232 unread input bits (ignored
       fields) are not listed under ``[[allow]]``
   * - crossings
     - 5 of 7 items
     - in ``func`` the check follows ``rst_n`` through the test-mode bypass of the reset synchronizer into every
       unit's reset register; the shift-mode entry for the functional inputs matches nothing
   * - electrical
     - 18 of 19 items
     - 20 input ports meet logic without a buffer (``ack*_tvalid``, ``cpl1_tready`` and 15 more)
   * - slack
     - 51 of 54 items
     - hold in ``capture``: ``rst_n`` to ``u_reset_sync.meta_n`` misses by 41 ps (SS), 30 ps (TT), 24 ps (FF). Every
       setup item and every other hold item passes
   * - gatesim
     - 0 of 22 items
     - every run fails in its first two cycles: the bench judged descriptors and completions before the reset had
       acted on a netlist that starts from random values
   * - mutants, clocks, routing, ir, sdc, constrained, exceptions, goals
     - not finished when this record was written
     - 

Lines from the report::

    FAIL  slack        51 of 54 items passed
            fail hold/capture/SS: -0.040775 ns (at least 0), rst_n to u_reset_sync.meta_n$_DFF_P_/D
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=latency: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR cycle 1: stream 0
            descriptor (lane 1 slot 65 length 21915) matches no request
    PASS  drc          3 of 3 items passed
            note: the deck ran on 71 of the die's 352 windows; --seed draws others

Fixes that followed
-------------------

- Capture constraints: the hold check into the synchronizer's first stage is dropped with a written reason, since that
  stage samples ``rst_n`` with no phase relation and its output is unused in test mode. Not yet re-run.
- Bench: ``rst_n`` is held from time zero and outputs are judged only once the reset has acted (in progress).
- Still open: the ``[[allow]]`` lists, the reset crossing structure, port buffers, and the post-route hold repair that
  the flow reports in ``shift`` (-33 ps on 3 scan inputs in the flow's own timer, which sign-off did not see).

The flow's own static drop analysis at final-1 gave 1.73% on VDD and 2.03% on VSS at SS power with default activity
(78 mW). That is an estimate, not the sign-off figure.
