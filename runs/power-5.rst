power-5: why the triple-write power of final-10 is lower
========================================================

The triple-write power fell from 45.00 mW on final-6 (signoff-7, release 1.1) and 44.67 mW on final-9 (partial-9)
to 39.27 mW on final-10 (signoff-8). This run reads the existing tables; it ran no simulation and no power analysis.
We ran ``scripts/power_split.py`` on the per-instance table of signoff-8 (``power/instances.tsv``), with
``--macro-mw fakeram7_256x32=1.2`` and ``--check-total`` set to the run's ``power_mw``, and read the workload's
length from the same run's ``report.json`` (``workload_ns``) and its bench log (``test write_workload: passed in
7629 cycles``). final-6's table is that of ``power-3.rst``; final-9's per-instance table was not kept, so final-6
stands for the release 1.1 RTL.

The cause is the workload's length. The bench waits after power-on reset until ``req0_tready`` and ``req1_tready``
are high, which is 2,304 cycles of quiet time since the tracker repairs (1482097) against 768 before. The triple-write
run therefore lasts 7,629 cycles against 6,093 on the release 1.1 RTL (``power-1.rst``, ``power-2.rst``), with the
same traffic after the quiet time. Sign-off divides the workload's energy by its length, so the same traffic over
1,536 more cycles gives a lower average.

Power by group, signoff-8 (output of ``scripts/power_split.py``, mW, 7,629 ns):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10     16.58       0.07     1.29    20.35   51.8%
clock gates                           621      0.26       0.10     0.00     0.36    0.9%
registers and latches              16,278      4.95       0.33     0.01     5.29   13.5%
clock tree                          2,628      2.68       3.00     0.00     5.68   14.5%
hold buffers                        5,209      0.10       0.10     0.00     0.20    0.5%
logic                             239,367      1.76       5.60     0.05     7.40   18.9%
total                                                                      39.27
==============================  =========  ========  =========  =======  =======  ======

The macro row includes 2.40 mW that sign-off adds to the macros' own figures.

Energy of the workload by group, each group's power times the workload's length (nJ):

====================  ==========================  ==========================  ======
group                 final-6, signoff-7, 6,093   final-10, signoff-8, 7,629  change
====================  ==========================  ==========================  ======
macros                149.7                       155.3                       +5.5
clock gates           1.9                         2.7                         +0.8
registers             34.6                        40.4                        +5.7
clock tree            27.9                        43.3                        +15.4
hold buffers          2.3                         1.5                         -0.7
logic                 57.8                        56.5                        -1.4
total                 274.2                       299.6                       +25.4
====================  ==========================  ==========================  ======

The macros' internal energy, which follows the reads and writes of the traffic, is 126.5 nJ in both runs (20.76 mW
over 6,093 ns, 16.58 mW over 7,629 ns), and the logic's energy is within 2.4%: the traffic is the same. The macros'
constant part (leakage and the 2.40 mW that sign-off adds, 3.69 mW) over 1,536 more cycles accounts for their
+5.5 nJ. The clock tree and the registers draw in every cycle, quiet ones too, and the repaired design has 1,814
more registers (the completion order queues) and 511 more clock tree buffers, hence their rise. By an estimate, not
a measurement: at the light load's 12.54 mW (power-4), 1,536 quiet cycles take about 19 nJ of the 25.4 nJ rise, and
the larger design the rest.

The light load moves the other way for the same reason: the latency run lasts 2,734 ns against 1,198 ns, almost all
of the added time quiet, and its average rose from 11.155 mW (power-3) to 12.542 mW (power-4). By the same kind of
estimate, the larger clock tree and register set draw about 13 mW in quiet cycles, above the old average.
