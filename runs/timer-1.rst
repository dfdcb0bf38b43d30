timer-1: the flow's timer against sign-off on final-6
=====================================================

We set the flow's own slack of every path end of final-6 beside the slack that sign-off gave the same end in
signoff-7, once with the release 1.1 flow and once with the fix of the shift-mode constraints in commit f329e9d. The
layout is final-6's final database (``build/fmr/final/final.odb``). Its final DEF has the SHA-256 sum f94ebc3a..., the
same sum that signoff-7's ``report.json`` lists for it among its inputs. Sign-off's side is read from the table of
every end that signoff-7 left for each mode and corner (``timing/MODE/CORNER/sta.tsv``). These are func at SS for
setup, and func and shift at FF for hold. Sign-off was not run again.

The new target ``make timer-compare`` opens the final report's session on a database. That session reads the flow's
settings, ``flow/timing.tcl`` with the tree built and the shift mode, and extracts with the platform's rules and the
M8 and M9 resistance. The target writes the worst slack of every end in ss_func (setup), ff_func and ff_shift (hold).
It joins them with sign-off's tables by end and groups the ends by the kind of their start and end. It ran twice on
the same layout with two threads:

* Release 1.1 flow: a worktree of commit 372d348 held only ``scripts/timer_compare.tcl`` and
  ``scripts/timer_compare.py`` copied in. The layout tool ran the Tcl script there with ``RESULTS`` on the main build
  folder, ``TIMER_COMPARE_DB`` on final-6's database and the output in
  ``build/fmr/timer_compare/final-6-flow-372d348/``, and the Python script compared it as the target does (41 s).
* Fixed flow: ``make timer-compare LAYOUT_RUN=final-6 THREADS=2`` in the working tree at commit f329e9d (1 min
  30 s). There ``flow/timing.tcl`` reads each mode's constraints again once the mode's scenes exist, and both
  test-mode SDC files clear their chain references before measuring them. The working tree's other changes, to the
  floorplan, the spare cells and the route stage, are not read by this session.

The release 1.1 session reproduces final-6's own final report: +9.60 ps of setup in ss_func, +9.44 ps of hold in
ff_func and -35.09 ps in ff_shift. Every end is in both tables (30,378, 30,376 and 29,475 ends).
``make timer-compare-broken`` fails as it must on its three faults.

Shift mode
----------

The fix puts the scan inputs on sign-off's figures. With the release 1.1 flow, the 16 ``scan_in`` to ``SI`` paths read
-35.1 to -3.5 ps of hold at FF, where sign-off reads +119.8 to +152.5 ps. That is 146 to 169 ps more pessimistic,
because the port budgets counted from the root of the test clock. With the fix, the same session reads +122.8 to
+158.6 ps, within 10 ps of sign-off either way, and the flow's ff_shift WNS moves from -35.1 ps to +9.4 ps (sign-off
+9.6 ps). The ``scan_out`` ports had the opposite fault: the release 1.1 flow read their hold 159 to 173 ps more
optimistic than sign-off, and the fixed flow reads it 9 to 33 ps more pessimistic. This is the largest difference of
the register-to-output row (173.5 ps before, 33.5 ps after).

The hold repair of final-6 padded these paths for the wrong budget. A one-off walk of final-6's netlist from each
``scan_in`` port to its first register found 79 of the repair's ``holdN`` buffers on the 16 paths, four to nine on
each. Sign-off reads 120 to 153 ps of spare hold on them. A layout built with the fix should not add them.

Functional mode
---------------

In func mode the fix changes the reference register that the port budgets count from. The constraints are now measured
with both func scenes present, so ``at_mean_arrival`` picks the register nearest the mean at SS and FF together
(``u_lane0_tracker.age[76]``, in place of ``u_range_table.g_entry[0].u_boundary.q[26]``). Every path from a port
budgeted on ``clk`` moves by +1.5 ps at SS and +1.7 ps at FF. The scan inputs' setup at SS, already 0.4 to 10.6 ps
more optimistic in the flow than in sign-off, moves 1.5 ps further away.

The outputs move much more. At SS, 425 of the 498 lose 5 to 35 ps (22 ps on each egress data port), and 71 gain up to
32 ps (``cpl0_tdata`` 15 to 23 ps). The flow's path report of ``egr0_tdata[77]`` in both sessions shows the cause. The
output's required time counts from the reference register's early clock arrival, less a reconvergence credit for the
clock tree that the reference shares with the launching register. That credit was 25.2 ps with the old reference
(under group multiplexer 3, as is the launching register) and is 6.0 ps with the new one (under multiplexer 0). The
flow's ss_func WNS therefore drops from +9.6 ps to -3.6 ps, at ``egr0_tdata[77]``. Even before the fix, the flow read
the outputs' setup at SS 51 ps more pessimistic than sign-off on average, and that figure is now 67 ps. We have not
seen how sign-off counts an output's budget, because its setup report holds no output path. The gap is close to the
65.7 ps between the reference register's late and early clock arrival in the flow's report, but we have not checked
that this is the cause. As it stands, a layout built with the fix will repair egress outputs for setup at SS where
sign-off reads more than 60 ps of slack.

Tables
------

The per-class tables below put the output of ``scripts/timer_compare.py`` for both sessions side by side. Slacks are
in ps. "mean" and "largest" are the mean and largest absolute difference between the flow's slack and sign-off's, and
"over 5 ps" counts the ends where the two differ by more than 5 ps. The class comes from the flow's worst path to each
end.

ss_func (setup), sign-off func at SS:

============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======
class                         ends    sign-off  flow 1.1  flow fix  mean 1.1  mean fix  largest    largest    over 5 ps  over 5
                                      worst     worst     worst                         1.1        fix        1.1        ps fix
============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======
scan input to first register  16      +5.4      +9.6      +11.2     4.1       5.7       10.6       12.1       4          7
other input to register       617     +27.7     +25.5     +27.1     2.8       3.6       11.3       11.0       67         204
register to register          27,821  +22.0     +11.1     +11.1     5.7       5.7       50.7       50.7       11,955     11,955
register to output            498     +66.5     +18.4     -3.6      51.2      66.9      81.5       86.9       497        497
into macros                   594     +29.6     +17.0     +17.0     12.3      12.3      34.5       34.5       570        570
out of macros                 426     +54.4     +52.7     +52.7     2.3       2.3       18.3       18.3       25         25
clock-gating checks           397     +28.6     +30.4     +31.9     14.2      14.2      33.4       33.4       371        375
into lockup latches           9       +292.9    +273.2    +273.2    24.2      24.2      30.6       30.6       9          9
all                           30,378  +5.4      +9.6      -3.6      6.6       6.9       81.5       86.9       13,498     13,642
============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======

ff_func (hold), sign-off func at FF:

============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======
class                         ends    sign-off  flow 1.1  flow fix  mean 1.1  mean fix  largest    largest    over 5 ps  over 5
                                      worst     worst     worst                         1.1        fix        1.1        ps fix
============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======
scan input to first register  16      +119.7    +119.5    +121.1    2.8       1.4       8.1        6.4        2          1
other input to register       515     +19.3     +16.2     +17.8     1.6       1.3       8.4        6.7        3          4
register to register          28,009  +9.6      +9.4      +9.4      1.2       1.2       16.3       16.3       1,192      1,192
register to output            498     +56.2     +51.3     +51.0     16.0      25.2      28.2       30.8       496        496
into macros                   594     +13.4     +18.1     +18.1     4.6       4.6       9.1        9.1        250        250
out of macros                 338     +210.6    +209.0    +209.0    1.4       1.4       13.0       13.0       14         14
clock-gating checks           397     +73.0     +74.5     +74.5     2.5       2.5       6.4        6.4        19         19
into lockup latches           9       +25.0     +25.4     +25.4     1.2       1.2       2.5        2.5        0          0
all                           30,376  +9.6      +9.4      +9.4      1.5       1.6       28.2       30.8       1,976      1,976
============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======

ff_shift (hold), sign-off shift at FF:

============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======
class                         ends    sign-off  flow 1.1  flow fix  mean 1.1  mean fix  largest    largest    over 5 ps  over 5
                                      worst     worst     worst                         1.1        fix        1.1        ps fix
============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======
scan input to first register  16      +119.8    -35.1     +122.8    154.9     7.3       169.4      9.8        16         13
other input to register       6       +22.7     +23.9     +23.9     1.1       1.1       1.6        1.6        0          0
register to register          27,975  +9.6      +9.4      +9.4      1.1       1.1       16.3       16.3       1,093      1,093
register to output            498     +56.2     +51.3     +49.5     25.9      21.3      173.5      33.5       496        496
into macros                   574     +29.0     +31.4     +31.4     4.5       4.5       9.1        9.1        228        228
clock-gating checks           397     +73.0     +74.5     +74.5     2.5       2.5       6.5        6.5        14         14
into lockup latches           9       +25.0     +25.4     +25.4     1.2       1.2       2.5        2.5        0          0
all                           29,475  +9.6      -35.1     +9.4      1.7       1.5       173.5      33.5       1,847      1,844
============================  ======  ========  ========  ========  ========  ========  =========  =========  =========  ======

Scan inputs, hold in shift at FF and setup in func at SS. The first register of each chain is the worst end from its
port in both modes:

===========  ===================================================  ========  =======  =======  ========  =======  =======
port         first register                                       hold,     hold,    hold,    setup,    setup,   setup,
                                                                  sign-off  1.1      fix      sign-off  1.1      fix
===========  ===================================================  ========  =======  =======  ========  =======  =======
scan_in[0]   ``u_lane0_tracker.port_data[11]$_DFFE_PP_/SI``       +134.3    -35.1    +140.9   +24.9     +32.2    +33.8
scan_in[1]   ``u_lane0_tracker.attempt[166]$_DFFE_PP_/SI``        +149.2    -17.4    +158.6   +17.0     +19.0    +20.6
scan_in[2]   ``u_lane0_tracker.generation[44]$_SDFFE_PP0P_/SI``   +132.0    -34.7    +141.3   +7.5      +10.7    +12.2
scan_in[3]   ``u_lane0_tracker.generation[198]$_SDFFE_PP0P_/SI``  +141.7    -25.5    +150.5   +5.4      +9.6     +11.2
scan_in[4]   ``u_replica_steer.record_context[181]$_DFF_P_/SI``   +151.8    -3.5     +147.9   +13.6     +16.3    +17.8
scan_in[5]   ``u_lane1_tracker.unsent[10]$_SDFF_PP0_/SI``         +151.0    -5.9     +145.5   +14.6     +21.9    +23.5
scan_in[6]   ``u_lane1_tracker.pending[276]$_SDFFE_PP0P_/SI``     +149.3    -9.7     +141.7   +11.4     +19.9    +21.4
scan_in[7]   ``u_lane1_tracker.state[303]$_SDFFE_PP0P_/SI``       +152.5    -8.7     +142.7   +10.3     +20.8    +22.4
scan_in[8]   ``u_lane0_range_match.matched_info[26]$_DFF_P_/SI``  +119.8    -26.3    +125.9   +46.2     +46.6    +48.1
scan_in[9]   ``u_egress_xbar.rows[1435]$_DFFE_PP_/SI``            +131.2    -16.1    +136.0   +12.6     +14.6    +16.1
scan_in[10]  ``u_egress_xbar.window[0][118]$_DFFE_PP_/SI``        +126.2    -20.6    +131.5   +41.7     +42.1    +43.6
scan_in[11]  ``u_egress_xbar.rows[570]$_DFFE_PP_/SI``             +133.7    -14.5    +137.7   +39.1     +43.4    +44.9
scan_in[12]  ``u_config.u_packet.q[6]$_DFF_P_/SI``                +132.8    -13.6    +124.2   +11.6     +15.0    +16.5
scan_in[13]  ``u_egress_xbar.queues[342]$_DFFE_PP_/SI``           +142.4    -4.5     +133.4   +22.1     +25.3    +26.8
scan_in[14]  ``u_egress_xbar.queues[865]$_DFFE_PP_/SI``           +131.6    -15.0    +122.8   +32.8     +35.4    +36.9
scan_in[15]  ``u_egress_xbar.queues[879]$_DFFE_PP_/SI``           +136.9    -10.5    +127.3   +28.6     +32.8    +34.4
===========  ===================================================  ========  =======  =======  ========  =======  =======

Not traced
----------

The classes that the fix leaves alone still differ. Register-to-register setup at SS differs by 5.7 ps on average and
by up to 50.7 ps. The flow reads it at +11.1 ps worst against sign-off's +22.0 ps. Setup into the macros differs by
12.3 ps on average, and into the lockup latches by 24.2 ps. Sign-off extracts its own parasitics with the same rules
file, and we have not traced whether these differences come from the extraction or from the timers. At FF, hold from
register to register agrees within 1.2 ps on average, while hold into the macros differs by 4.6 ps and at the clock
gates by 2.5 ps. The after run of this comparison, on a layout built with the fix, is still to be made, with
``TIMER_DB`` and ``TIMER_SIGNOFF`` on that layout and its sign-off folder.
