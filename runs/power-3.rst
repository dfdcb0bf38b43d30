power-3: power of final-6 by group
==================================

Run final-6 is the layout of the gated RTL with the gated banks declared as packed arrays. The triple-write figure
comes from the power check of the whole sign-off signoff-7 on that layout. For the light load we ran sign-off's
power check alone on the same layout, beside signoff-7::

    signoff run signoff/fmr.toml --only power -D workload=latency --out build/so-light -j 1

It printed ``power_mw=11.155`` and ``SIGNOFF PARTIAL`` (only power was run). The tables are the output of
``scripts/power_split.py`` on each run's ``power/instances.tsv``, grouped as in power-1, with ``--check-total`` set
to the run's own ``power_mw``.

Triple-write workload (signoff-7, func mode, TT):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10     20.76       0.12     1.29    24.57   54.6%
clock gates                           397      0.19       0.12     0.00     0.32    0.7%
registers and latches              14,464      5.26       0.41     0.01     5.68   12.6%
clock tree                          2,117      1.82       2.76     0.00     4.58   10.2%
hold buffers                        6,135      0.19       0.18     0.00     0.37    0.8%
logic                             238,560      2.07       7.38     0.05     9.49   21.1%
total                                                                      45.00
==============================  =========  ========  =========  =======  =======  ======

Latency run as the light load (power-3):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10      0.16       0.00     1.29     3.85   34.5%
clock gates                           397      0.14       0.01     0.00     0.15    1.4%
registers and latches              14,464      3.28       0.01     0.01     3.30   29.5%
clock tree                          2,117      1.46       2.19     0.00     3.66   32.8%
hold buffers                        6,135      0.00       0.00     0.00     0.01    0.0%
logic                             238,560      0.04       0.10     0.05     0.19    1.7%
total                                                                      11.15
==============================  =========  ========  =========  =======  =======  ======

Both tables count 2.40 mW in the macro row that sign-off adds to the node-group SRAMs (1.2 mW each).

Release 1.0 (power-1) against final-6, in mW:

====================  ===========  ===========  ==========  ==========
group                 write, 1.0   write, 1.1   light, 1.0  light, 1.1
====================  ===========  ===========  ==========  ==========
registers and gates   18.27        6.00         17.51       3.45
clock tree            8.79         4.58         8.79        3.66
logic                 8.01         9.49         0.16        0.19
macros                24.59        24.57        3.85        3.85
hold buffers          0.23         0.37         0.00        0.01
total                 59.88        45.00        30.32       11.15
====================  ===========  ===========  ==========  ==========

The write workload draws 14.88 mW less, 24.9% below release 1.0 and under the aim of 47.9 mW. The light load draws
63% less. The figures are within 0.1 mW of final-5's (power-2), because the packed arrays changed how the banks are
written in the RTL and not which registers are gated.
