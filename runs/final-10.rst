final-10: the tracker repairs
=============================

final-10 is the layout of the tracker repairs of 1482097 (completion order, quiet time after ``rst_n``, reissue
starvation) and of the restored capture hold check of ``rst_n``. It was built with ``make final THREADS=8`` into an
empty build folder on a new machine; the commits after 1482097 up to 99689af change the bench list, documents and
views only, and the flow's inputs are those of 1482097. The bench runs named here were made with
``signoff run --only bench`` (and ``design``, ``coverage``, ``mutants`` where named) in copies of the working tree.

Completion and expiry order
---------------------------

Slots in the done state joined the 16-entry completion queue one a cycle, lowest slot first, so a slot waited behind
every lower slot that completed after it. Expired slots were picked for the context read port the same way. Slots
now join a queue of 128 slot numbers (``fmr_order_queue``, eight banks, up to six joins a cycle) in the cycle after
they complete. The sweep waits at the start of an epoch while an expired slot still waits, so every waiting expiry
comes from one pass in index order and the lowest expired slot is the oldest.

Quiet time after ``rst_n``
--------------------------

The quiet time was 768 cycles, the ``T`` of the reset value of ``E``, while the engines may answer a copy within the
``T`` in force when it left, up to 2,304 cycles, and the first allocations after the reset repeat the generations of
those before it. The quiet time is now 2,304 cycles.

Reissue starvation
------------------

A reissue needs two free row credits, and both lanes issued whenever one was free, so with one stream full the lanes
took every returning credit. While a retry decision of either tracker waits, the lanes now take no credit.

Capture hold of ``rst_n``
-------------------------

The capture SDC excused the hold check from ``rst_n`` into ``u_reset_sync.meta_n`` after sign-off had failed it by
41 ps. That flop is a scan flop and the tester drives ``rst_n`` in step with the capture clock, so the exception is
gone. The flow now loads the capture mode at FF beside the shift mode for hold repair; ``ff_capture`` is in every
stage report.

Results
-------

=======================================  =========================================  ================================
check                                    RTL of release 1.1 (tests at 70b04c0)       1482097
=======================================  =========================================  ================================
``completion_order``, 20 rounds          227 completions out of order               0
``completion_order``, slot 127's wait    658 cycles after its ack, bound 14          6 cycles
``completion_order``, expiry pairs       10,263 of 118,409 out of order             0 of 116,642
``stale_ack``                            ``reqN_tready`` at r + 772, 101 requests   first high at r + 2,308, none
                                         completed on acks from before the reset
``reissue_starve``, one stream full      reissue 2,524 cycles after arming (433)    396 cycles (bound 433)
``reissue_starve``, four streams full    2,517 cycles (428)                         402 cycles (bound 427)
bench figures                            2.000 requests, 4.000 copies, 10 and 6     the same
coverage, mutants                        99.81% lines, 98.48% branches; 30 of 30    pass; control 16 of 20 (four
                                         and control 16 of 20                       survivors listed in the README)
=======================================  =========================================  ================================

The new tests failed on the RTL of release 1.1 for the reasons given and pass on 1482097. The stale_ack test's
second phase, old acks returned for new copies with equal fields, found no such copy on the repaired design, because
no new copy leaves inside the 2,304 cycles after the reset; only its replay of 480 acks during the quiet time and the
rise of ``reqN_tready`` are exercised there.

In a copy of the bench with a monitor of the trackers (not committed), a lane under a burst of expiries started a
retry every 3 to 5 cycles (384 expiries a lane in the expiry part of ``completion_order``: 128 gaps of 3, 250 of 4,
one of 5), and the sweep waited 1,006 cycles in that part. The interface gives 5 cycles an expiry as the bound.

Layout
------

==================================  ======================  ======================
figure                              final-9 (fd373e6)       final-10 (1482097)
==================================  ======================  ======================
cells, registers at synthesis       101,690, 14,455         105,529, 16,093
area at synthesis                   15,184.9 um2            15,986.6 um2
outline                             150.336 x 210.600 um    150.984 x 211.680 um
utilization, netlist and macros     52.0%                   54.3%
flow setup, ss_func                 +17.2 ps                +21.6 ps
flow hold, FF, every mode           +12.0 ps                +12.1 ps (capture too)
hold buffers                        4,647, 1.99%            5,209, 2.14%
global route over reduced capacity  1,055 and 740 edges     899 and 750 edges
routed wire                         1,156,497 um            1,156,221 um
router DRC                          0                       0
==================================  ======================  ======================

At 52% the repaired netlist would need 33,399 um2, over the die-area limit of 31,961 um2, so the floorplan holds the
outline at the limit and the utilization rises. The row ``utilization`` of ``signoff/pending`` lists it.

Slews on the scan enable tree
-----------------------------

final-9, rebuilt at ce75921 on this machine, failed sign-off's electrical check again on the same six pins
(``signoff run --only parasitics,electrical``, run electrical-9: ``rebuffer841/A`` 0.3368 ns, at most 0.32). The six
are the loads of ``net465``, a BUFx2 driving 35 fF over 76 um, in the buffer tree of ``scan_en``. ``scan_en`` is a
constant in every mode, and the flow's timer gives no slew to a constant net (0 at the driver, 141.7 ps at
``rebuffer841/A``), so neither its repair nor its stage reports see the tree. Sign-off's timer propagates slews
through constants. A probe with OpenSTA on the flow's own SPEF of final-10 (SS Liberty, every Liberty limit and 320
ps) found no pin over its limit, where the same probe on final-9 listed these pins and others on the same tree. The
flow still does not check that tree itself; sign-off's electrical check of signoff-8 is the check of final-10.
