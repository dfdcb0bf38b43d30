power-6: power of final-10 by group in the light latency run
============================================================

This run reads an existing table; it ran no simulation and no power analysis. We ran ``scripts/power_split.py`` on
the per-instance table of power-4 (``power/instances.tsv`` of ``signoff run signoff/fmr.toml --only power -D
workload=latency -j 1`` at 99689af, layout of final-10), with ``--macro-mw fakeram7_256x32=1.2`` and
``--check-total`` set to that run's ``power_mw`` (12.542 mW over a workload of 2,734 ns). The same command with
``--check-total 20`` stops with "the groups add up to 12.54 mW, sign-off reported 20.00 mW".

Power by group, power-4 (output of ``scripts/power_split.py``, mW):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10      0.07       0.00     1.29     3.76   30.0%
clock gates                           621      0.22       0.01     0.00     0.22    1.8%
registers and latches              16,278      3.36       0.01     0.01     3.38   26.9%
clock tree                          2,628      2.40       2.62     0.00     5.02   40.1%
hold buffers                        5,209      0.00       0.00     0.00     0.00    0.0%
logic                             239,367      0.03       0.07     0.05     0.15    1.2%
total                                                                      12.54
==============================  =========  ========  =========  =======  =======  ======

The macro row includes 2.40 mW that sign-off adds to the macros' own figures. The instance counts equal those of
signoff-8's table (``power-5.rst``), the same layout.

Registers, clock gates and clock tree draw 10.62 mW of the 12.54 mW in the light latency run, and 11.33 mW of the
39.27 mW of the triple-write workload (signoff-8, ``power-5.rst``). On final-6 the same groups drew 7.11 mW of
11.15 mW and 10.58 mW of 45.00 mW (``power-3.rst``).
