signoff-8: whole sign-off of the tracker repairs
================================================

We ran ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=2`` in the working repository at 99689af, on the
layout final-10 (flow inputs of 1482097), which the command found up to date. It wrote the bump feed points and the
hand-off views, which equalled the committed ones, and ran ``signoff run signoff/fmr.toml -j 2 --record`` and the
project checks. It started at 06:13 and ended at 10:17, 4 h 4 min later, project checks included. CI (ci-14) and the
light-load power run power-4 ran beside it, and the machine's used memory peaked at 30.1 GB (of 47 GB) in the samples
taken every 30 seconds. The commits made during the run change documents, records and the pending list's project
rows only.

The console output of the run was not kept. Its ``report.json`` gives the verdict PASS, with 29 checks passed and
frozen, antenna, levels, faults and record not applicable, which is the verdict line
``SIGNOFF PASS fmr: 29 passed; not applicable: frozen, antenna, levels, faults, record``.

The lock check passed against the locked files beside the repository. The run wrote its figures to
``runs/signoff.csv``. Among them: setup +30.5 ps (func, SS), hold +12.3 ps (every mode, FF), power 39.27 mW, IR
1.01%, wire 1,156,221 um, 105,519 cells at synthesis, die 31,960.3 um2 at a ratio of 1.402, no DRC or router
violation. The capture-mode hold of ``rst_n`` into ``u_reset_sync.meta_n``, now without an exception, has +16.8 ps
at FF, +23.5 ps at TT and +37.7 ps at SS (``sta.tsv`` of the capture sessions). The triple-write power is 5.4 mW
below final-9's 44.67 mW (partial-9): the workload runs 1,536 cycles longer because of the longer quiet time after
``rst_n``, with the same traffic (``power-5.rst``).

The project checks that followed (checks-10 gave the same figures earlier on this layout) passed, and each failed on
its broken input: floorplan 0 faults; hold-fix buffers 5,209, 2.14%; scan report and shift simulation pass with 184
captured bits unknown, all from SRAM read data; four-state reset run with every control bit known on the RTL, the
synthesized and the final netlist, ``req0_tready`` first high 2,308 edges after the first edge that samples
``rst_n`` high; IR worst 2.48% (func, VSS, SS, 1.25 times), shift at most 0.97%; SLVT 0 of 127,430 cells; read-back
of the hand-off views within 5.21 ps; spare list 1,496 cells in 88 clusters.

Paths and clocks
----------------

The rest of this record is the output of ``make signoff-excerpt`` on this run's folder, which quotes the run's own
reports.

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
   * - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_``
     - ``u_lane0_tracker.free_count[6]$_SDFF_PP0_``
     - 0.4176
     -
     - 0.8569
     - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN`` 0.0651
     - 0.3421
     - 0.0305
   * - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_``
     - ``u_lane0_tracker.free_count[4]$_SDFF_PP0_``
     - 0.4176
     -
     - 0.8682
     - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN`` 0.0651
     - 0.3420
     - 0.0318
   * - ``u_replica_steer.picked_onehot[4]$_DFF_P_``
     - ``u_replica_steer.picked_node[8]$_DFF_P_``
     - 0.4076
     -
     - 0.8916
     - ``u_replica_steer.picked_onehot[4]$_DFF_P_/QN`` 0.0805
     - 0.3465
     - 0.0333

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane0_tracker.free_count[6]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0287    0.0005    0.4176 ^ u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         1    1.1679    0.0286    0.0651    0.4827 v u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                        0.0154    0.0000    1.2745 ^ u_lane0_tracker.free_count[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                        0.0282    0.0011    1.3421 ^ u_lane0_tracker.free_count[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.3121   clock uncertainty
                                  0.0239    1.3360   clock reconvergence pessimism
                                 -0.0310    1.3050   library setup time
                                            0.0305   slack (MET)

    Startpoint: u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane0_tracker.free_count[4]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0287    0.0005    0.4176 ^ u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         1    1.1679    0.0286    0.0651    0.4827 v u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                        0.0127    0.0000    1.2858 v u_lane0_tracker.free_count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                        0.0282    0.0010    1.3420 ^ u_lane0_tracker.free_count[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.3120   clock uncertainty
                                  0.0239    1.3359   clock reconvergence pessimism
                                 -0.0183    1.3176   library setup time
                                            0.0318   slack (MET)

    Startpoint: u_replica_steer.picked_onehot[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_replica_steer.picked_node[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0290    0.0008    0.4076 ^ u_replica_steer.picked_onehot[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         5    3.1754    0.0395    0.0805    0.4881 v u_replica_steer.picked_onehot[4]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
                        0.0186    0.0000    1.2992 ^ u_replica_steer.picked_node[8]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                        0.0255    0.0005    1.3465 ^ u_replica_steer.picked_node[8]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                 -0.0300    1.3165   clock uncertainty
                                  0.0398    1.3562   clock reconvergence pessimism
                                 -0.0237    1.3325   library setup time
                                            0.0333   slack (MET)


Worst functional setup ends, func at SS
---------------------------------------

From the check's table of every end (``sta.tsv``), leaving out ends at SI pins and paths from scan ports.

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Setup slack (ns)
   * - ``u_lane0_tracker.free_count[6]$_SDFF_PP0_/D``
     - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN``
     - setup
     - 0.0305
   * - ``u_lane0_tracker.free_count[4]$_SDFF_PP0_/D``
     - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN``
     - setup
     - 0.0318
   * - ``u_replica_steer.picked_node[8]$_DFF_P_/D``
     - ``u_replica_steer.picked_onehot[4]$_DFF_P_/QN``
     - setup
     - 0.0333
   * - ``u_replica_steer.picked_node[6]$_DFF_P_/D``
     - ``u_replica_steer.picked_onehot[4]$_DFF_P_/QN``
     - setup
     - 0.0334
   * - ``u_lane0_tracker.free_count[3]$_SDFF_PP0_/D``
     - ``u_lane0_tracker.u_order.read_pointer[1]$_SDFF_PP0_/QN``
     - setup
     - 0.0337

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
   * - ``u_lane0_ingress.count[1]$_DFF_P_``
     - ``u_lane0_ingress.tready_q$_DFF_P_``
     - 0.1973
     -
     - 0.0319
     - ``u_lane0_ingress.count[1]$_DFF_P_/QN`` 0.0318
     - 0.2320
     - 0.0123
   * - ``u_lane0_range_match.matched_info[9]$_DFF_P_``
     - ``u_lane0_range_match.matched_info[7]$_DFF_P_``
     - 0.1935
     -
     - 0.0379
     - ``u_lane0_range_match.matched_info[9]$_DFF_P_/QN`` 0.0378
     - 0.2327
     - 0.0123
   * - ``u_lane1_placement.placed[106]$_DFF_P_``
     - ``u_lane1_placement.placed[108]$_DFF_P_``
     - 0.2007
     -
     - 0.0368
     - ``u_lane1_placement.placed[106]$_DFF_P_/QN`` 0.0367
     - 0.2374
     - 0.0123

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_lane0_ingress.count[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_lane0_ingress.tready_q$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0128    0.0012    5.1973 ^ u_lane0_ingress.count[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1105    0.0185    0.0318    5.2291 v u_lane0_ingress.count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0185    0.0001    5.2292 v u_lane0_ingress.tready_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0161    0.0024    5.2320 ^ u_lane0_ingress.tready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.2400   clock uncertainty
                                 -0.0292    5.2108   clock reconvergence pessimism
                                  0.0062    5.2170   library hold time
                                            0.0123   slack (MET)

    Startpoint: u_lane0_range_match.matched_info[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_lane0_range_match.matched_info[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0140    0.0026    5.1935 ^ u_lane0_range_match.matched_info[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.5264    0.0180    0.0378    5.2313 v u_lane0_range_match.matched_info[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0180    0.0001    5.2314 v u_lane0_range_match.matched_info[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0182    0.0011    5.2327 ^ u_lane0_range_match.matched_info[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.2407   clock uncertainty
                                 -0.0284    5.2123   clock reconvergence pessimism
                                  0.0069    5.2191   library hold time
                                            0.0123   slack (MET)

    Startpoint: u_lane1_placement.placed[106]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_lane1_placement.placed[108]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0128    0.0004    5.2007 ^ u_lane1_placement.placed[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3324    0.0167    0.0367    5.2374 v u_lane1_placement.placed[106]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0167    0.0001    5.2375 v u_lane1_placement.placed[108]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0155    0.0016    5.2374 ^ u_lane1_placement.placed[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.2454   clock uncertainty
                                 -0.0266    5.2188   clock reconvergence pessimism
                                  0.0063    5.2252   library hold time
                                            0.0123   slack (MET)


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
   * - ``u_lane0_ingress.count[1]$_DFF_P_``
     - ``u_lane0_ingress.tready_q$_DFF_P_``
     - 0.1973
     -
     - 0.0319
     - ``u_lane0_ingress.count[1]$_DFF_P_/QN`` 0.0318
     - 0.2320
     - 0.0123
   * - ``u_lane0_range_match.matched_info[9]$_DFF_P_``
     - ``u_lane0_range_match.matched_info[7]$_DFF_P_``
     - 0.1935
     -
     - 0.0379
     - ``u_lane0_range_match.matched_info[9]$_DFF_P_/QN`` 0.0378
     - 0.2327
     - 0.0123
   * - ``u_lane1_placement.placed[106]$_DFF_P_``
     - ``u_lane1_placement.placed[108]$_DFF_P_``
     - 0.2007
     -
     - 0.0368
     - ``u_lane1_placement.placed[106]$_DFF_P_/QN`` 0.0367
     - 0.2374
     - 0.0123

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_lane0_ingress.count[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_lane0_ingress.tready_q$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0128    0.0012    0.1973 ^ u_lane0_ingress.count[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1105    0.0185    0.0318    0.2291 v u_lane0_ingress.count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0185    0.0001    0.2292 v u_lane0_ingress.tready_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0161    0.0024    0.2320 ^ u_lane0_ingress.tready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2400   clock uncertainty
                                 -0.0292    0.2108   clock reconvergence pessimism
                                  0.0062    0.2170   library hold time
                                            0.0123   slack (MET)

    Startpoint: u_lane0_range_match.matched_info[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_lane0_range_match.matched_info[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0140    0.0026    0.1935 ^ u_lane0_range_match.matched_info[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.5264    0.0180    0.0378    0.2313 v u_lane0_range_match.matched_info[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0180    0.0001    0.2314 v u_lane0_range_match.matched_info[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0182    0.0011    0.2327 ^ u_lane0_range_match.matched_info[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2407   clock uncertainty
                                 -0.0284    0.2123   clock reconvergence pessimism
                                  0.0069    0.2191   library hold time
                                            0.0123   slack (MET)

    Startpoint: u_lane1_placement.placed[106]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_lane1_placement.placed[108]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0128    0.0004    0.2007 ^ u_lane1_placement.placed[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3324    0.0167    0.0367    0.2374 v u_lane1_placement.placed[106]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0167    0.0001    0.2375 v u_lane1_placement.placed[108]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0155    0.0016    0.2374 ^ u_lane1_placement.placed[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2454   clock uncertainty
                                 -0.0266    0.2188   clock reconvergence pessimism
                                  0.0063    0.2252   library hold time
                                            0.0123   slack (MET)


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
     - SS
     - ``clk``
     - 0.3740
     - 0.0160
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - func
     - TT
     - ``clk``
     - 0.2645
     - 0.0158
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - func
     - FF
     - ``clk``
     - 0.2028
     - 0.0148
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_0``
     - 0.4001
     - 0.0128
     - ``u_lane0_tracker.decide_offset[10]$_SDFF_PP0_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_0``
     - 0.2830
     - 0.0108
     - ``u_lane0_tracker.decide_offset[10]$_SDFF_PP0_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_0``
     - 0.2163
     - 0.0090
     - ``u_lane0_tracker.decide_offset[10]$_SDFF_PP0_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_1``
     - 0.3961
     - 0.0160
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_1``
     - 0.2802
     - 0.0151
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_1``
     - 0.2145
     - 0.0136
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_2``
     - 0.3993
     - 0.0039
     - ``u_lane0_placement.placed[94]$_DFF_P_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_2``
     - 0.2806
     - 0.0037
     - ``u_lane0_placement.placed[94]$_DFF_P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_2``
     - 0.2136
     - 0.0072
     - ``u_lane0_placement.placed[94]$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_3``
     - 0.3941
     - 0.0137
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[93]$_DFF_P_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_3``
     - 0.2768
     - 0.0110
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[93]$_DFF_P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_3``
     - 0.2107
     - 0.0093
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[93]$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_0``
     - 0.4001
     - 0.0128
     - ``u_lane0_tracker.decide_offset[10]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_0``
     - 0.2830
     - 0.0108
     - ``u_lane0_tracker.decide_offset[10]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_0``
     - 0.2163
     - 0.0090
     - ``u_lane0_tracker.decide_offset[10]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_1``
     - 0.3961
     - 0.0160
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_1``
     - 0.2802
     - 0.0151
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_1``
     - 0.2145
     - 0.0136
     - ``u_replica_steer.looked[0][95]$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_2``
     - 0.3993
     - 0.0113
     - ``u_lane0_ingress.g_entry[1].u_entry.q[40]$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_2``
     - 0.2806
     - 0.0059
     - ``u_lane0_ingress.g_entry[1].u_entry.q[40]$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_2``
     - 0.2136
     - 0.0072
     - ``u_lane0_placement.placed[94]$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_3``
     - 0.3941
     - 0.0184
     - ``u_config.reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_3``
     - 0.2768
     - 0.0116
     - ``u_config.reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_3``
     - 0.2107
     - 0.0093
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[93]$_DFF_P_/CLK``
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
     - SS
     - 0.3941
     - 0.4001
     - 0.0060
   * - shift
     - TT
     - 0.2768
     - 0.2830
     - 0.0063
   * - shift
     - FF
     - 0.2107
     - 0.2163
     - 0.0056
   * - capture
     - SS
     - 0.3941
     - 0.4001
     - 0.0060
   * - capture
     - TT
     - 0.2768
     - 0.2830
     - 0.0063
   * - capture
     - FF
     - 0.2107
     - 0.2163
     - 0.0056

The run's own figures, each the largest over modes and corners: ``clock_latency_ns`` = 0.4108, ``clock_skew_ns`` = 0.0427, ``port_skew_ns`` = 0.0184.
