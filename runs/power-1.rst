power-1: power of release 1.0 by group
======================================

We rebuilt the layout of release 1.0 from commit f180f1c into an empty build folder (run base-1, ``make final
THREADS=8``) and ran sign-off's power check alone on it three times, once for each bench run that gives the
activity: the triple-write workload that the configuration names, the read-throughput run, and the latency run as a
light load. Each run was ``signoff run signoff/fmr.toml --only power -D workload=NAME --out DIR -j 2`` and took about
ten minutes. The write-workload figure, 59.884 mW, equals that of release-1.

The tables are the output of ``scripts/power_split.py`` on each run's ``power/instances.tsv``, with the 1.2 mW that
the configuration adds to each node-group SRAM, and the script checks that the groups add up to the run's own
``power_mw``. Registers are every flop and latch, clock gates are the ``ICG`` cells (the SRAM, register-file and
shift-group gates), the clock tree is the ``clkbuf_*`` instances, and hold buffers are the ``hold*`` instances.
The logic row also counts the fill, decap and tap cells, which draw only leakage.

Triple-write workload (6,093 ns, func mode, TT):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10     20.76       0.14     1.29    24.59   41.1%
clock gates                            18      0.02       0.10     0.00     0.12    0.2%
registers and latches              14,464     17.72       0.42     0.00    18.15   30.3%
clock tree                            588      3.06       5.73     0.00     8.79   14.7%
hold buffers                        3,448      0.09       0.14     0.00     0.23    0.4%
logic                             227,483      1.72       6.26     0.03     8.01   13.4%
total                                                                      59.88        
==============================  =========  ========  =========  =======  =======  ======

Read throughput, two requests a cycle (6,096 ns):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10     30.92       0.38     1.29    34.99   50.4%
clock gates                            18      0.02       0.14     0.00     0.17    0.2%
registers and latches              14,464     17.80       0.52     0.00    18.33   26.4%
clock tree                            588      3.06       5.73     0.00     8.79   12.7%
hold buffers                        3,448      0.12       0.20     0.00     0.32    0.5%
logic                             227,483      1.78       4.99     0.03     6.80    9.8%
total                                                                      69.39        
==============================  =========  ========  =========  =======  =======  ======

Latency run, single requests without contention (1,198 ns):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10      0.16       0.00     1.29     3.85   12.7%
clock gates                            18      0.01       0.00     0.00     0.01    0.0%
registers and latches              14,464     17.49       0.01     0.00    17.50   57.7%
clock tree                            588      3.06       5.73     0.00     8.79   29.0%
hold buffers                        3,448      0.00       0.00     0.00     0.00    0.0%
logic                             227,483      0.03       0.10     0.03     0.16    0.5%
total                                                                      30.32        
==============================  =========  ========  =========  =======  =======  ======

Registers and clock tree draw 27 mW under any load, because every register is clocked in every cycle: 26.9 mW on the
write workload, 27.1 on reads and 26.3 in the light latency run, where they are 87% of the block. The read run is
not a light load: it reads all ten macros at full rate and draws more than the write workload. We therefore take the
latency run as the light-load figure of the gated release.
