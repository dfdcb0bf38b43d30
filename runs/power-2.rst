power-2: power of the gated layout by group
===========================================

Run final-5 is the first layout of the gated RTL with the guided floorplan. Sign-off's power check ran alone on it
twice, ``signoff run signoff/fmr.toml --only power -D workload=NAME --out DIR -j 2``, for the triple-write workload
and for the latency run as the light load, as for power-1. The tables are the output of ``scripts/power_split.py`` on
each run's ``power/instances.tsv``, grouped as in power-1.

Triple-write workload (6,093 ns, func mode, TT):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10     20.76       0.11     1.29    24.56   54.6%
clock gates                           397      0.19       0.12     0.00     0.32    0.7%
registers and latches              14,464      5.27       0.42     0.01     5.70   12.7%
clock tree                          2,098      1.90       2.65     0.00     4.56   10.1%
hold buffers                        7,355      0.12       0.21     0.00     0.33    0.7%
logic                             227,343      2.12       7.38     0.05     9.56   21.2%
total                                                                      45.02        
==============================  =========  ========  =========  =======  =======  ======

Latency run (1,198 ns):

==============================  =========  ========  =========  =======  =======  ======
group                           instances  internal  switching  leakage    total   share
==============================  =========  ========  =========  =======  =======  ======
SRAM and register-file macros          10      0.16       0.00     1.29     3.85   34.3%
clock gates                           397      0.14       0.01     0.00     0.15    1.4%
registers and latches              14,464      3.29       0.01     0.01     3.31   29.4%
clock tree                          2,098      1.56       2.16     0.00     3.73   33.1%
hold buffers                        7,355      0.00       0.00     0.00     0.01    0.0%
logic                             227,343      0.04       0.11     0.06     0.20    1.8%
total                                                                      11.25        
==============================  =========  ========  =========  =======  =======  ======

Before and after, in mW:

====================  ===========  ===========  =========  ===========
group                 write, 1.0   write, 1.1   light, 1.0  light, 1.1
====================  ===========  ===========  =========  ===========
registers and gates   18.27        6.02         17.51      3.46
clock tree            8.79         4.56         8.79       3.73
logic                 8.01         9.56         0.16       0.20
macros                24.59        24.56        3.85       3.85
hold buffers          0.23         0.33         0.00       0.01
total                 59.88        45.02        30.32      11.25
====================  ===========  ===========  =========  ===========

The workload's power fell by 14.87 mW, or 24.8%, to 45.02 mW, below the aim of 47.9 mW; the light load fell by 63%.
The register clock pins went from 17.7 to 5.3 mW of internal power. The clock tree has more buffers, 2,098 against
588, because each gate drives a subtree of its own, but the gated subtrees are still, so the tree draws half its
former power. Logic rose by 1.5 mW: the gates' enables toggle, and there are twice the hold buffers (7,355), most of
them on the scan input paths (see final-5). The macros are unchanged, because their wrappers were gated already.
