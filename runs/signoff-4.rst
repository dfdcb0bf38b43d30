signoff-4: whole sign-off of the re-frozen block
=================================================

We ran ``signoff run signoff/fmr.toml --record -j 3 --out build/signoff-4`` at commit 7f7f699 on the layout of
final-4, the routed block of the RTL frozen at 6d147a4 with 16 range entries. It covers all three modes at SS, TT and
FF, with the triple-write workload for power, the bump feed points written from the final DEF, the hand-off views
under ``[[rebuilt]]`` and an empty pending list. It started at 22:28 and took 170.6 minutes. The command's own process
grew to about 28 GB, and beside its equivalence and RTL builds (about 10 GB each) the machine had 2 GB left at one
point, so no other heavy job ran beside it.

The run ended with this verdict line::

    SIGNOFF PASS fmr: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the 21 figures of the run to ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt (9 views), size, structure, placement, design, lvs, crossings, grid, equiv, power, coverage,
       bench (16 runs), ir, rtl, macros, parasitics, electrical (19), slack (54), corners, gatesim (24), drc,
       mutants, exceptions, clocks (42), constrained (26), sdc (30), routing, goals (7)
     - pass
   * - frozen, antenna, levels, faults
     - not applicable (nothing frozen, no antenna rules in the kit, no hardened block, no listed fault)
   * - record
     - not compared, since this run wrote the record

Lines from the report:

* coverage: lines 99.59% (971 of 975), branches 98.077% (306 of 312)
* mutants: 29 of 30 caught (96.667%), control 20 of 20; survivor 9 is the tracker's write clock gate on the inverted
  clock, which no port transfer can show because the tracker never reads and writes one context entry in a cycle
* power: 59.88 mW on ``test=write_workload``, mode func, corner TT
* ir: VDD 0.77% (5.4 mV) and VSS 1.27% (8.86 mV) of 0.7 V, limit 2.4%, worst at lane 0's descriptor SRAM
  (47.9, 5.4) um on VSS
* routing: 0 of 116,615 signal nets open, 0 rule violations, 0 shorts, nothing above M7
* drc: 258 rules on 63 of the die's 315 windows, no marker judged; lvs: 0 shorts, 0 of 116,617 nets open
* goals: die 31,363 um2 (at most 31,961), height over width 1.3997 (1.39 to 1.41), 2 requests and 4 write copies a
  cycle, latencies 10 and 6 cycles

Timing at sign-off, worst slack of each report in ns:

========  ======  ========  ===============  ========  ==============
mode      corner  setup     output setup     hold      output hold
========  ======  ========  ===============  ========  ==============
func      SS      +0.020    +0.060           +0.038    +0.126        
func      TT      +0.156    +0.174           +0.023    +0.082        
func      FF      +0.212    +0.235           +0.013    +0.056        
shift     SS      +0.900    +1.046           +0.038    +0.126        
shift     TT      +1.049    +1.191           +0.023    +0.082        
shift     FF      +1.092    +1.269           +0.013    +0.056        
capture   SS      +0.849    +1.297           +0.038    +0.126        
capture   TT      +1.049    +1.360           +0.023    +0.082        
capture   FF      +1.092    +1.393           +0.013    +0.056        
========  ======  ========  ===============  ========  ==============

The worst setup end in func at SS is ``scan_in[4]`` into a tracker register's scan input (+20.2 ps). The scan
inputs are timed against ``clk`` at 400 ps in func, and their path is two hold buffers of the shift mode. The worst
output in func at SS is an egress data bit at +60.2 ps. In signoff-3 the func figure was +9.0 ps and the limit was
those egress outputs. There the port register's QN went through two hold buffers that the tree stage had put in
against the shift-mode hold check and an INVx1 that drove the port load. At FF the same outputs had 126 ps of hold
slack, so the buffers were not needed for them. The ECO stage now repairs setup to a margin of 20 ps
(``eco_setup_margin``), which took the flow's figure for that end from +0.8 to +17.1 ps on the same routed database
(run eco-try) and sign-off's output setup to +60.2 ps.

Paths and clocks
----------------

The rest of this section is the output of ``make signoff-excerpt SIGNOFF_OUT=build/signoff-4``, which quotes the
run's own reports.

Worst setup paths, func at SS
-----------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Launch clock (ns)
     - Outside (ns)
     - Data (ns)
     - Largest stage (ns)
     - Capture clock (ns)
     - Setup slack (ns)
   * - ``scan_in[4]``
     - ``u_lane1_tracker.age[8][0]$_DFFE_PP_``
     - 0.3106
     - 0.4000
     - 0.4870
     - ``hold13937/Y`` 0.1139
     - 0.2632
     - 0.0202
   * - ``scan_in[2]``
     - ``u_lane0_tracker.attempt[40][0]$_DFFE_PP_``
     - 0.3106
     - 0.4000
     - 0.4891
     - ``hold13941/Y`` 0.1130
     - 0.2667
     - 0.0236
   * - ``u_lane0_placement.u_descriptor_word0.u_macro``
     - ``u_lane0_placement.u_node_group.u_macro``
     - 0.3855
     - 
     - 0.8867
     - ``u_lane0_placement.u_descriptor_word0.u_macro/rd_out[39]`` 0.2398
     - 0.3411
     - 0.0240

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_lane1_tracker.age[8][0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0323    0.0008    0.3106 ^ u_lane0_tracker.generation[113][1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.7106 v input external delay
         1    0.8402    0.0360    0.1139    1.0237 v hold13937/Y (HB4xp67_ASAP7_75t_R)
                        0.0166    0.0000    1.1976 v u_lane1_tracker.age[8][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                        0.0250    0.0009    1.2632 ^ u_lane1_tracker.age[8][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.2332   clock uncertainty
                                  0.0000    1.2332   clock reconvergence pessimism
                                 -0.0154    1.2177   library setup time
                                            0.0202   slack (MET)

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_lane0_tracker.attempt[40][0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0323    0.0008    0.3106 ^ u_lane0_tracker.generation[113][1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.7106 v input external delay
         1    0.8137    0.0356    0.1130    0.9688 v hold13941/Y (HB4xp67_ASAP7_75t_R)
                        0.0163    0.0000    1.1997 v u_lane0_tracker.attempt[40][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                        0.0298    0.0007    1.2667 ^ u_lane0_tracker.attempt[40][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.2367   clock uncertainty
                                  0.0000    1.2367   clock reconvergence pessimism
                                 -0.0134    1.2233   library setup time
                                            0.0236   slack (MET)

    Startpoint: u_lane0_placement.u_descriptor_word0.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane0_placement.u_node_group.u_macro (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0764    0.0025    0.3855 ^ u_lane0_placement.u_descriptor_word0.u_macro/clk (fakeram_32x46)
         1   20.4243    0.0158    0.2398    0.6253 ^ u_lane0_placement.u_descriptor_word0.u_macro/rd_out[39] (fakeram_32x46)
                        0.0258    0.0006    1.2722 v u_lane0_placement.u_node_group.u_macro/addr_in[3] (fakeram7_256x32)
                        0.0763    0.0023    1.3411 ^ u_lane0_placement.u_node_group.u_macro/clk (fakeram7_256x32)
                                 -0.0300    1.3111   clock uncertainty
                                  0.0351    1.3462   clock reconvergence pessimism
                                 -0.0500    1.2962   library setup time
                                            0.0240   slack (MET)


Worst hold paths, shift at FF
-----------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Launch clock (ns)
     - Outside (ns)
     - Data (ns)
     - Largest stage (ns)
     - Capture clock (ns)
     - Hold slack (ns)
   * - ``u_egress_xbar.remaining[1][0][0]$_DFFE_PP_``
     - ``u_egress_xbar.rows[6][86]$_DFFE_PP_``
     - 0.1602
     - 
     - 0.0291
     - ``u_egress_xbar.remaining[1][0][0]$_DFFE_PP_/QN`` 0.0290
     - 0.1888
     - 0.0135
   * - ``u_replica_steer.looked_match_pick[16]$_DFF_P_``
     - ``u_replica_steer.picked_onehot[5]$_DFF_P_``
     - 0.1634
     - 
     - 0.0295
     - ``u_replica_steer.looked_match_pick[16]$_DFF_P_/QN`` 0.0295
     - 0.1911
     - 0.0142
   * - ``u_replica_steer.looked_match_pick[30]$_DFF_P_``
     - ``u_replica_steer.looked[1][56]$_DFF_P_``
     - 0.1627
     - 
     - 0.0299
     - ``u_replica_steer.looked_match_pick[30]$_DFF_P_/QN`` 0.0298
     - 0.1898
     - 0.0143

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_egress_xbar.remaining[1][0][0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_egress_xbar.rows[6][86]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0150    0.0006    5.1602 ^ u_egress_xbar.remaining[1][0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.1525    0.0134    0.0290    5.1893 v u_egress_xbar.remaining[1][0][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0134    0.0000    5.1893 v u_egress_xbar.rows[6][86]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                        0.0175    0.0007    5.1888 ^ u_egress_xbar.rows[6][86]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.1968   clock uncertainty
                                 -0.0284    5.1684   clock reconvergence pessimism
                                  0.0074    5.1758   library hold time
                                            0.0135   slack (MET)

    Startpoint: u_replica_steer.looked_match_pick[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_1)
    Endpoint: u_replica_steer.picked_onehot[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_1)
                                  2.5000    2.5000   clock shift_clk_1 (rise edge)
                        0.0157    0.0018    2.6634 ^ u_replica_steer.looked_match_pick[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2408    0.0139    0.0295    2.6929 v u_replica_steer.looked_match_pick[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0139    0.0001    2.6929 v u_replica_steer.picked_onehot[5]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                        0.0182    0.0024    2.6911 ^ u_replica_steer.picked_onehot[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                  0.0080    2.6991   clock uncertainty
                                 -0.0271    2.6720   clock reconvergence pessimism
                                  0.0067    2.6787   library hold time
                                            0.0142   slack (MET)

    Startpoint: u_replica_steer.looked_match_pick[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_1)
    Endpoint: u_replica_steer.looked[1][56]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_1)
                                  2.5000    2.5000   clock shift_clk_1 (rise edge)
                        0.0165    0.0012    2.6627 ^ u_replica_steer.looked_match_pick[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.3018    0.0142    0.0298    2.6926 v u_replica_steer.looked_match_pick[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0142    0.0001    2.6926 v u_replica_steer.looked[1][56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0186    0.0013    2.6898 ^ u_replica_steer.looked[1][56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    2.6978   clock uncertainty
                                 -0.0271    2.6707   clock reconvergence pessimism
                                  0.0076    2.6783   library hold time
                                            0.0143   slack (MET)


Worst hold paths, capture at FF
-------------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Launch clock (ns)
     - Outside (ns)
     - Data (ns)
     - Largest stage (ns)
     - Capture clock (ns)
     - Hold slack (ns)
   * - ``u_egress_xbar.remaining[1][0][0]$_DFFE_PP_``
     - ``u_egress_xbar.rows[6][86]$_DFFE_PP_``
     - 0.1602
     - 
     - 0.0291
     - ``u_egress_xbar.remaining[1][0][0]$_DFFE_PP_/QN`` 0.0290
     - 0.1888
     - 0.0135
   * - ``u_replica_steer.looked_match_pick[16]$_DFF_P_``
     - ``u_replica_steer.picked_onehot[5]$_DFF_P_``
     - 0.1634
     - 
     - 0.0295
     - ``u_replica_steer.looked_match_pick[16]$_DFF_P_/QN`` 0.0295
     - 0.1911
     - 0.0142
   * - ``u_replica_steer.looked_match_pick[30]$_DFF_P_``
     - ``u_replica_steer.looked[1][56]$_DFF_P_``
     - 0.1627
     - 
     - 0.0299
     - ``u_replica_steer.looked_match_pick[30]$_DFF_P_/QN`` 0.0298
     - 0.1898
     - 0.0143

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_egress_xbar.remaining[1][0][0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_egress_xbar.rows[6][86]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0150    0.0006    0.1602 ^ u_egress_xbar.remaining[1][0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.1525    0.0134    0.0290    0.1893 v u_egress_xbar.remaining[1][0][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0134    0.0000    0.1893 v u_egress_xbar.rows[6][86]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                        0.0175    0.0007    0.1888 ^ u_egress_xbar.rows[6][86]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1968   clock uncertainty
                                 -0.0284    0.1684   clock reconvergence pessimism
                                  0.0074    0.1758   library hold time
                                            0.0135   slack (MET)

    Startpoint: u_replica_steer.looked_match_pick[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_1)
    Endpoint: u_replica_steer.picked_onehot[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_1)
                                  0.0000    0.0000   clock capture_clk_1 (rise edge)
                        0.0157    0.0018    0.1634 ^ u_replica_steer.looked_match_pick[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2408    0.0139    0.0295    0.1929 v u_replica_steer.looked_match_pick[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0139    0.0001    0.1929 v u_replica_steer.picked_onehot[5]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                        0.0182    0.0024    0.1911 ^ u_replica_steer.picked_onehot[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                  0.0080    0.1991   clock uncertainty
                                 -0.0271    0.1720   clock reconvergence pessimism
                                  0.0067    0.1787   library hold time
                                            0.0142   slack (MET)

    Startpoint: u_replica_steer.looked_match_pick[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_1)
    Endpoint: u_replica_steer.looked[1][56]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_1)
                                  0.0000    0.0000   clock capture_clk_1 (rise edge)
                        0.0165    0.0012    0.1627 ^ u_replica_steer.looked_match_pick[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.3018    0.0142    0.0298    0.1926 v u_replica_steer.looked_match_pick[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0142    0.0001    0.1926 v u_replica_steer.looked[1][56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0186    0.0013    0.1898 ^ u_replica_steer.looked[1][56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1978   clock uncertainty
                                 -0.0271    0.1707   clock reconvergence pessimism
                                  0.0076    0.1783   library hold time
                                            0.0143   slack (MET)


Clock latency and skew at the port registers
--------------------------------------------

Latency is the clocks check's mean arrival over each clock's registers. Port skew is its largest distance of a port register from that mean, and the verdict is the check's item for it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Mean latency (ns)
     - Port skew (ns)
     - Farthest port register
     - Verdict
   * - func
     - FF
     - ``clk``
     - 0.1570
     - 0.0087
     - ``u_lane1_tracker.generation[39][4]$_SDFFE_PP0P_/CLK``
     - pass
   * - func
     - SS
     - ``clk``
     - 0.2857
     - 0.0115
     - ``u_lane1_ingress.entries[1][22]$_DFFE_PP_/CLK``
     - pass
   * - func
     - TT
     - ``clk``
     - 0.2031
     - 0.0089
     - ``u_lane1_tracker.generation[39][4]$_SDFFE_PP0P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_0``
     - 0.1814
     - 0.0054
     - ``u_replica_steer.counts[61][3]$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_0``
     - 0.3336
     - 0.0051
     - ``u_replica_steer.counts[61][3]$_DFF_P_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_0``
     - 0.2363
     - 0.0054
     - ``u_replica_steer.counts[61][3]$_DFF_P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_1``
     - 0.1797
     - 0.0062
     - ``u_lane1_tracker.generation[39][4]$_SDFFE_PP0P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_1``
     - 0.3299
     - 0.0074
     - ``u_lane1_tracker.port_valid$_DFFE_PP_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_1``
     - 0.2340
     - 0.0058
     - ``u_lane1_tracker.generation[39][4]$_SDFFE_PP0P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_2``
     - 0.1761
     - 0.0032
     - ``u_lane0_ingress.tready_q$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_2``
     - 0.3264
     - 0.0030
     - ``u_egress_xbar.window[1][163]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_2``
     - 0.2303
     - 0.0029
     - ``u_egress_xbar.window[1][163]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_3``
     - 0.1772
     - 0.0068
     - ``u_egress_xbar.port_copy[0][77]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_3``
     - 0.3223
     - 0.0087
     - ``u_egress_xbar.port_copy[0][77]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_3``
     - 0.2293
     - 0.0076
     - ``u_egress_xbar.port_copy[0][77]$_DFFE_PP_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_0``
     - 0.1814
     - 0.0073
     - ``u_replica_steer.count_reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_0``
     - 0.3336
     - 0.0065
     - ``u_replica_steer.count_reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_0``
     - 0.2363
     - 0.0071
     - ``u_replica_steer.count_reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_1``
     - 0.1797
     - 0.0064
     - ``u_replica_steer.pick_reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_1``
     - 0.3299
     - 0.0077
     - ``u_lane1_tracker.u_completions.write_pointer[0]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_1``
     - 0.2340
     - 0.0067
     - ``u_replica_steer.pick_reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_2``
     - 0.1761
     - 0.0043
     - ``u_lane0_ingress.entries[1][14]$_DFFE_PP_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_2``
     - 0.3264
     - 0.0035
     - ``u_lane0_ingress.entries[0][48]$_DFFE_PP_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_2``
     - 0.2303
     - 0.0029
     - ``u_egress_xbar.window[1][163]$_DFFE_PP_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_3``
     - 0.1772
     - 0.0091
     - ``u_ack_route.port_valid[3]$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_3``
     - 0.3223
     - 0.0114
     - ``u_ack_route.port_valid[3]$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_3``
     - 0.2293
     - 0.0103
     - ``u_ack_route.port_valid[3]$_DFF_P_/CLK``
     - pass

Skew between the four group trees
---------------------------------

The spread of the four group clocks' mean latencies, from the figures above.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Earliest group (ns)
     - Latest group (ns)
     - Spread (ns)
   * - shift
     - FF
     - 0.1761
     - 0.1814
     - 0.0053
   * - shift
     - SS
     - 0.3223
     - 0.3336
     - 0.0113
   * - shift
     - TT
     - 0.2293
     - 0.2363
     - 0.0070
   * - capture
     - FF
     - 0.1761
     - 0.1814
     - 0.0053
   * - capture
     - SS
     - 0.3223
     - 0.3336
     - 0.0113
   * - capture
     - TT
     - 0.2293
     - 0.2363
     - 0.0070

The run's own figures, each the largest over modes and corners: ``clock_latency_ns`` = 0.3528, ``clock_skew_ns`` = 0.0238, ``port_skew_ns`` = 0.0115.

Constraint audit time
---------------------

In signoff-3 the constraint audit at SS took 24.5 min in func, 44.2 min in shift and more than 44 min in capture, where
the run was stopped during the second port census. The sign-off runs the three audits one after another, so together
they took about two hours of the run.

Cause
~~~~~

The audit reads the layout, the parasitics and the mode's SDC, and then lists what is timed in three ways: between each
two clocks, from the registers of each clock back to that clock, and at each port. It does this once with the path
exceptions held back and once with them applied. In a whole run every port is traced on its own, because bus bits are
grouped only in an early run (the generated audit script sets an empty group list in every mode). Each of the 544 inputs
and 670 outputs therefore gets its own path search, twice.

We timed the audit's own searches on the signoff-3 layout, one thread each, with the SDC as committed:

.. list-table::
   :header-rows: 1

   * - Search
     - func (s)
     - shift (s)
   * - From one input port (also from an unread bit)
     - 0.72 to 0.91
     - 1.12 to 1.52
   * - To one output port
     - 0.00 to 0.03
     - 0.01 to 0.04
   * - Between two clocks
     - 4.1 (``clk`` to ``clk``)
     - 0.9 to 1.5
   * - From all registers of one clock
     -
     - 18 (``shift_clk_0``, 4,018 registers), 38 (``test_clk``, 14,786)

A search from an input costs the same whatever the bit drives, and it grows with the number of clocks that reach the
data: one in func, four group clocks and ``test_clk`` in shift and capture. With 544 inputs searched twice, these
searches take about 13 min of a func audit and about 25 min of a shift or capture audit. Shift and capture also search
from the registers of each of their clocks and list the start point of each of the 22,451 endpoints between group
clocks, which takes another 7 min before the exceptions and about as long after them.

Nothing in our constraints adds to this, so we changed none of them:

- With the port budgets taken from the clock edge instead of a reference pin, a search from an input took the same time
  (0.71 to 0.89 s in func).
- With the shift exceptions over the held inputs applied (``set_max_delay`` and ``set_false_path -hold``), a search from
  an input took 1.16 to 1.70 s, against 1.12 to 1.52 s with them held back.
- Reading the SDC, with each reference pin and each scan chain's clock, took 4.0, 4.1 and 4.3 min in func, shift and
  capture in signoff-3, together with loading the layout and the parasitics.

Phases
~~~~~~

The func figures come from a complete re-run of the signoff-3 audit script on its own layout, and the shift figures
from a re-run that we stopped in its second census. Rows are those of the signoff-3 ``audit.tsv``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Rows, func
     - Rows, shift
     - Minutes, func
     - Minutes, shift
   * - Layout, parasitics and SDC read, data pins, SDC written back
     - 33,185
     - 33,073
     - 4.0
     - 4.3
   * - Unconstrained check, clock pairs and their start points, registers of each clock
     - 6
     - 22,482
     - 3.0
     - 7.4
   * - Port census with exceptions held back
     - 1,616
     - 1,626
     - 8.2
     - 13.5
   * - Exception coverage, clock pairs and registers again
     - 8
     - 33
     - 2.7
     - more than 8.5
   * - Port census with exceptions applied
     - 1,615
     - 1,331
     - 7.6
     - not reached
   * - Port registers and timed endpoints
     - 32,281
     - 32,109
     - 0.1
     - not reached
   * - Whole audit (signoff-3)
     -
     -
     - 24.5
     - 44.2

No constraint was changed, so there is no second column of times to compare.

Not measured
~~~~~~~~~~~~

- The phase minutes come from the growth of ``audit.tsv``, which the timer writes in blocks of 4 kB, so they are good
  to about half a minute. The re-runs ran beside two or three other timing sessions.
- Capture was not re-run. Its SDC and clocks are built like those of shift, and its signoff-3 audit ran at the same
  pace until the run was stopped.

In signoff-4 the three audits at SS took 25 minutes (func, 23:10 to 23:35), 49 minutes (shift, 23:36 to 00:25)
and 49 minutes (capture, 00:25 to 01:14), one after another, so the timing checks (clocks, sdc, constrained,
exceptions) gave their verdicts at 9,972 s. The early runs of clocks that we started at 21:32 and 22:06 with
``--only`` ran the same audits and were stopped to keep memory for this run, so no early verdict was taken.

Project checks
--------------

``make -k project-checks THREADS=2`` on final-4 at 894ded3 passed every check in 12.5 minutes, and each failed on its
broken input: floorplan check (0 faults, broken: 4), hold-buffer share 1.57% (broken: 16.32%), scan report and the
shift simulation from the hand-off chain and group files (broken netlist: 3,954 errors, broken chain file: 16), the
four-state reset run on the RTL, the synthesized and the final netlist (broken: 2 unknown control bits), IR of both
loads (worst 2.32% at 1.25 times, broken: 16.19%), SLVT share 0 of 114,795 cells (broken: 44.44%), and the
hand-off check (worst port 7.37 ps from flat timing, broken Liberty: 714.53 ps).

Not checked
-----------

* The DRC deck ran on 63 of 315 windows, as the command draws them, and 87,193 markers in 15 rules that stock
  blocks also break are not judged.
* The SRAM macros have typical views only, so paths through them are estimates with a 10% derate.
* Glitch power is left out, since the activity comes from a run without cell delays.
