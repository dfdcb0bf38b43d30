release-2: release 1.1 sign-off from a clean checkout
=====================================================

We cloned the repository at commit f30ef54 into a new folder with no ``build/`` folder, and ran one command there
with an empty HOME::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It started at 09:23. Synthesis ended at 09:23:25, the merged GDS was written at 09:36:21 and the hand-off views by
09:40. The sign-off command, ``signoff run signoff/fmr.toml -j 2 --release``, ran from 09:40:50 to 13:40:52 (4 h
0 min), and ``make -k project-checks`` followed it until 13:51. The whole command took 4 h 28 min and exited 0. The
machine's used memory peaked at 19.5 GB of 47 GB at 10:18 (samples every 30 seconds). The CI run ci-11 ran beside it
from 09:36 to 09:54; nothing else ran.

The sign-off run ended with this verdict line::

    SIGNOFF PASS fmr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Lock was not applicable because the clone had no copy of the locked files beside it. The record check compared the
run's 23 main figures with ``runs/signoff.csv`` of signoff-7 and passed (23 of 23). The figures read from the run's
``report.json``: power 44.9998 mW, setup slack 5.394 ps, hold slack 9.641 ps, die 31,660.76 um2, 101,680 cells,
1,212,393.9 um of wire, port skew 24.9 ps, all equal to signoff-7. The routed DEF and the final netlist have the same
SHA-256 sums as final-6 (f94ebc3a..., 257592409a...). Global route in the route stage: 2,845 GCell edges over the
reduced capacity before setup repair, 3,683 after, all with free tracks, as in final-6. The project checks passed,
and each failed on its broken input. ``runs/signoff-7.rst`` holds the paths, clocks and the sign-off command's notes
for this layout.
