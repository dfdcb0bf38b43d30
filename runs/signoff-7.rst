signoff-7: whole sign-off of the gated block
============================================

We ran ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=2`` at commit 0224e12 on a new machine with an
empty build folder. The flow rebuilt the layout of final-6 (RTL 4e5e64b) into it, with the same SHA-256 sums of the
final DEF and netlist as final-6, and the command then wrote the bump feed points and the hand-off views and ran
``signoff run signoff/fmr.toml -j 2 --record`` and the project checks. It started at 03:22 and the sign-off command
ended at 07:40, 4 h 18 min later, against 5 h 46 min for the unfinished signoff-6 at one tool at a time. The three
constraint audits at SS ran one after another (func 40 minutes, shift 75, capture 76) and were the long pole. The
machine's used memory peaked at 18.2 GB (of 47 GB) in the samples taken every 30 seconds. The
light-load power run power-3 ran beside it from 04:36 to 05:20.

The run ended with this verdict line::

    SIGNOFF PASS fmr: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the 21 figures of the run to ``runs/signoff.csv``. The project checks that followed (``make -k
project-checks``, part of ``make signoff``) passed, and each failed on its broken input, with the same figures as
checks-7 on this layout:

* floorplan check: 0 faults
* hold-fix buffers: 6,135 buffers, 423.7 um2 of 15,955.3 um2 of cells, 2.66% (limit 8%)
* scan report and shift simulation from the chain and group files: pass, 292 captured bits unknown (SRAM read data)
* four-state reset run: all 14 control bits known on the RTL, the synthesized and the final netlist
* IR of both loads: worst 15.80 mV on VSS, 2.51% of 0.63 V, func at SS and 1.25 times (limit 3%); shift at most
  1.01% (VSS, SS, 1.25 times)
* SLVT: 0 of 122,379 cells (limit 25%)
* read-back of the hand-off views: every corner and mode within 10 ps of the routed block, worst 2.65 ps at SS,
  1.68 ps at TT, 0.97 ps at FF
* sign-off excerpt: fails on its broken case

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt (9 views), size, structure, placement, design, grid, lvs, equiv, crossings, power, rtl, macros
       (15), ir, routing, bench (16 runs), coverage, parasitics, electrical (19), slack (54), corners (14), gatesim
       (24), drc, mutants, exceptions, clocks (42), constrained (26), sdc (30), goals (7)
     - pass
   * - frozen, antenna, levels, faults
     - not applicable (nothing frozen, no antenna rules in the kit, no hardened block, no listed fault)
   * - record
     - not compared, since this run wrote the record

Lines from the report:

* size: 101,680 cells (101,278 without buffers and ties, at most 150,000), 14,455 registers
* power: 45.00 mW on ``test=write_workload``, mode func, corner TT (internal 30.29, switching 10.97, leakage 1.34;
  macros 24.57, clock 4.90); 100% of 507,828 pins annotated
* coverage: lines 99.81% (1,035 of 1,037), branches 98.48% (324 of 329)
* mutants: 30 of 30 caught (one other proved equivalent, two set aside by rule), control 16 of 20 (80%, at least
  70%); the survivors are three terms of the crossbar's copy selection and a tracker write-select bit held at 1
* ir: VDD 0.76% (5.3 mV) and VSS 1.12% (7.86 mV) of 0.7 V, limit 2.4%, worst at lane 0's descriptor SRAM
  (47.98, 5.42) um on VSS
* routing: 0 of 124,097 signal nets open, 0 rule violations, 0 shorts, nothing above M7; 1,212,394 um of wire and
  1,487,602 vias
* drc: 258 rules on 71 of the die's 352 windows, no marker judged; lvs: 0 shorts, 0 of 124,099 nets open
* clocks: latency at most 0.402 ns, skew 54.6 ps, port registers within 24.9 ps of their mean (limit 50 ps), clock
  slew at most 26.2 ps
* goals: die 31,661 um2 (at most 31,961), height over width 1.4009 (1.39 to 1.41), 2 requests and 4 write copies a
  cycle, latencies 10 and 6 cycles

Timing at sign-off, worst slack of each report in ns (the run's ``sta.tsv`` of each mode and corner):

========  ======  ========  ===============  ========  ==============
mode      corner  setup     output setup     hold      output hold
========  ======  ========  ===============  ========  ==============
func      SS      +0.005    +0.066           +0.029    +0.126
func      TT      +0.157    +0.183           +0.018    +0.082
func      FF      +0.222    +0.243           +0.010    +0.056
shift     SS      +0.838    +1.007           +0.029    +0.126
shift     TT      +1.042    +1.160           +0.018    +0.082
shift     FF      +1.118    +1.245           +0.010    +0.056
capture   SS      +0.783    +1.293           +0.029    +0.126
capture   TT      +1.005    +1.357           +0.018    +0.082
capture   FF      +1.131    +1.392           +0.010    +0.056
========  ======  ========  ===============  ========  ==============

The worst setup end in func at SS is ``scan_in[3]`` into a tracker register's scan input (+5.4 ps). The scan inputs
are timed against ``clk`` at 400 ps in func, and their path is a hold buffer that the flow put in for shift mode.
The worst functional end is the range compare of lane 0 from its ingress FIFO (+22.0 ps), then replica steering's
node pick (+22.1 ps). The worst hold end is at FF, a scan input inside lane 0's ingress FIFO (+9.6 ps), and the
worst functional hold end, in lane 1's placement stage, has +9.7 ps. Against signoff-4 of release 1.0, setup is 14.8 ps and hold
3.8 ps closer to zero, and the wire is 22.6% longer (1,212,394 against 989,017 um), on a die 1% larger.

Record against release 1.0 (``runs/signoff.csv``; the figures that moved):

=====================  ===========  ===========
figure                 signoff-4    signoff-7
=====================  ===========  ===========
power_mw               59.8845      44.9998
setup_slack_ns         0.020157     0.005394
hold_slack_ns          0.013481     0.009641
cell_area_um2          15,169.8     15,955.3
die_area_um2           31,362.6     31,660.8
die_aspect             1.39971      1.40086
synth_cells            101,835      101,680
timed_endpoints        89,946       90,735
excepted_endpoints     2,437        1,341
wire_length_um         989,017      1,212,390
=====================  ===========  ===========

What the command's notes say it left out: LVS traced the GDS's metal and vias to the cells' pins without a device
deck; equiv and rtl compared with ``scan_en`` at 0 and left the scan outputs out; in the rtl check 8 of 44,920
compare points rest on 20,000 random cycles; crossings did not search shift mode and listed ``rst_n`` with a reason
without verifying it; power has no glitch power and takes the macros' power from Liberty and ``power.macro_mw``;
timing through the SRAM and register-file macros is an estimate (typical views only); one set of RC rules serves
every corner; the DRC deck ran on 71 of 352 windows and left 90,916 markers in 13 rules that stock blocks break too
unjudged.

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
   * - ``scan_in[3]``
     - ``u_lane0_tracker.generation[198]$_SDFFE_PP0P_``
     - 0.4009
     - 0.4000
     - 0.4962
     - ``hold19225/Y`` 0.1218
     - 0.3473
     - 0.0054
   * - ``scan_in[2]``
     - ``u_lane0_tracker.generation[44]$_SDFFE_PP0P_``
     - 0.4009
     - 0.4000
     - 0.4867
     - ``hold19287/Y`` 0.1216
     - 0.3447
     - 0.0075
   * - ``scan_in[7]``
     - ``u_lane1_tracker.state[303]$_SDFFE_PP0P_``
     - 0.4009
     - 0.4000
     - 0.4901
     - ``hold19212/Y`` 0.1430
     - 0.3448
     - 0.0103

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_lane0_tracker.generation[198]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0148    0.0004    0.4009 ^ u_lane0_tracker.u_order.g_entry[14].u_entry.q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.8009 v input external delay
         1    0.4784    0.0299    0.1218    0.9784 v hold19225/Y (HB4xp67_ASAP7_75t_R)
                        0.0108    0.0000    1.2971 v u_lane0_tracker.generation[198]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0233    0.0002    1.3473 ^ u_lane0_tracker.generation[198]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.3173   clock uncertainty
                                  0.0000    1.3173   clock reconvergence pessimism
                                 -0.0149    1.3025   library setup time
                                            0.0054   slack (MET)

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_lane0_tracker.generation[44]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0148    0.0004    0.4009 ^ u_lane0_tracker.u_order.g_entry[14].u_entry.q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.8009 v input external delay
         1    0.7225    0.0341    0.1216    0.9542 v hold19287/Y (HB4xp67_ASAP7_75t_R)
                        0.0220    0.0000    1.2876 v u_lane0_tracker.generation[44]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0187    0.0001    1.3447 ^ u_lane0_tracker.generation[44]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.3147   clock uncertainty
                                  0.0000    1.3147   clock reconvergence pessimism
                                 -0.0196    1.2951   library setup time
                                            0.0075   slack (MET)

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_lane1_tracker.state[303]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0148    0.0004    0.4009 ^ u_lane0_tracker.u_order.g_entry[14].u_entry.q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.8009 v input external delay
         1    0.8997    0.0370    0.1430    1.0035 v hold19212/Y (HB4xp67_ASAP7_75t_R)
                        0.0173    0.0000    1.2910 v u_lane1_tracker.state[303]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0300    0.0003    1.3448 ^ u_lane1_tracker.state[303]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.3148   clock uncertainty
                                  0.0000    1.3148   clock reconvergence pessimism
                                 -0.0135    1.3013   library setup time
                                            0.0103   slack (MET)


Worst functional setup ends, func at SS
---------------------------------------

From the check's table of every end (``sta.tsv``), leaving out ends at SI pins and paths from scan ports.

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Setup slack (ns)
   * - ``u_lane0_range_match.compared_above[14]$_DFF_P_/D``
     - ``u_lane0_ingress.g_entry[0].u_entry.q[14]$_DFF_P_/QN``
     - setup
     - 0.0220
   * - ``u_replica_steer.picked_node[8]$_DFF_P_/D``
     - ``u_replica_steer.picked_onehot[4]$_DFF_P_/QN``
     - setup
     - 0.0221
   * - ``u_replica_steer.picked_node[9]$_DFF_P_/D``
     - ``u_replica_steer.picked_onehot[3]$_DFF_P_/QN``
     - setup
     - 0.0236
   * - ``u_replica_steer.picked_node[10]$_DFF_P_/D``
     - ``u_replica_steer.picked_onehot[4]$_DFF_P_/QN``
     - setup
     - 0.0267
   * - ``u_lane0_ingress.tready_q$_DFF_P_/D``
     - ``req0_tvalid``
     - setup
     - 0.0277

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
   * - ``u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_``
     - ``u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_``
     - 0.1928
     -
     - 0.0361
     - ``u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_/QN`` 0.0360
     - 0.2268
     - 0.0096
   * - ``u_lane1_range_match.matched_info[6]$_DFF_P_``
     - ``u_lane1_placement.described_fields[6]$_DFF_P_``
     - 0.1929
     -
     - 0.0428
     - ``u_lane1_range_match.matched_info[6]$_DFF_P_/QN`` 0.0369
     - 0.2293
     - 0.0097
   * - ``u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_``
     - ``u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_``
     - 0.1926
     -
     - 0.0365
     - ``u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/QN`` 0.0364
     - 0.2270
     - 0.0098

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0141    0.0012    5.1928 ^ u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1163    0.0153    0.0360    5.2288 v u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0153    0.0001    5.2289 v u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0160    0.0013    5.2268 ^ u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.2348   clock uncertainty
                                 -0.0223    5.2125   clock reconvergence pessimism
                                  0.0067    5.2192   library hold time
                                            0.0096   slack (MET)

    Startpoint: u_lane1_range_match.matched_info[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_lane1_placement.described_fields[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0174    0.0029    5.1929 ^ u_lane1_range_match.matched_info[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    0.8892    0.0136    0.0369    5.2299 ^ u_lane1_range_match.matched_info[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0065    0.0000    5.2357 v u_lane1_placement.described_fields[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0147    0.0011    5.2293 ^ u_lane1_placement.described_fields[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.2373   clock uncertainty
                                 -0.0158    5.2215   clock reconvergence pessimism
                                  0.0044    5.2259   library hold time
                                            0.0097   slack (MET)

    Startpoint: u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
    Endpoint: u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by shift_clk_2)
                                  5.0000    5.0000   clock shift_clk_2 (rise edge)
                        0.0140    0.0011    5.1926 ^ u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2127    0.0159    0.0364    5.2291 v u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0159    0.0001    5.2291 v u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0161    0.0014    5.2270 ^ u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    5.2350   clock uncertainty
                                 -0.0223    5.2127   clock reconvergence pessimism
                                  0.0066    5.2193   library hold time
                                            0.0098   slack (MET)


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
   * - ``u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_``
     - ``u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_``
     - 0.1928
     -
     - 0.0361
     - ``u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_/QN`` 0.0360
     - 0.2268
     - 0.0096
   * - ``u_lane1_range_match.matched_info[6]$_DFF_P_``
     - ``u_lane1_placement.described_fields[6]$_DFF_P_``
     - 0.1929
     -
     - 0.0428
     - ``u_lane1_range_match.matched_info[6]$_DFF_P_/QN`` 0.0369
     - 0.2293
     - 0.0097
   * - ``u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_``
     - ``u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_``
     - 0.1926
     -
     - 0.0365
     - ``u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/QN`` 0.0364
     - 0.2270
     - 0.0098

Lines quoted from the report, with the largest data stage of each path:

::

    Startpoint: u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0141    0.0012    0.1928 ^ u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1163    0.0153    0.0360    0.2288 v u_lane0_ingress.g_entry[0].u_entry.q[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0153    0.0001    0.2289 v u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0160    0.0013    0.2268 ^ u_lane0_ingress.g_entry[1].u_entry.q[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2348   clock uncertainty
                                 -0.0223    0.2125   clock reconvergence pessimism
                                  0.0067    0.2192   library hold time
                                            0.0096   slack (MET)

    Startpoint: u_lane1_range_match.matched_info[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_lane1_placement.described_fields[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0174    0.0029    0.1929 ^ u_lane1_range_match.matched_info[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    0.8892    0.0136    0.0369    0.2299 ^ u_lane1_range_match.matched_info[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0065    0.0000    0.2357 v u_lane1_placement.described_fields[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0147    0.0011    0.2293 ^ u_lane1_placement.described_fields[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2373   clock uncertainty
                                 -0.0158    0.2215   clock reconvergence pessimism
                                  0.0044    0.2259   library hold time
                                            0.0097   slack (MET)

    Startpoint: u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
    Endpoint: u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by capture_clk_2)
                                  0.0000    0.0000   clock capture_clk_2 (rise edge)
                        0.0140    0.0011    0.1926 ^ u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2127    0.0159    0.0364    0.2291 v u_lane0_ingress.g_entry[0].u_entry.q[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0159    0.0001    0.2291 v u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0161    0.0014    0.2270 ^ u_lane0_ingress.g_entry[1].u_entry.q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2350   clock uncertainty
                                 -0.0223    0.2127   clock reconvergence pessimism
                                  0.0066    0.2193   library hold time
                                            0.0098   slack (MET)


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
     - 0.3661
     - 0.0240
     - ``u_ack_route.port_data[71]$_DFF_P_/CLK``
     - pass
   * - func
     - TT
     - ``clk``
     - 0.2580
     - 0.0204
     - ``u_replica_steer.looked[1][29]$_DFF_P_/CLK``
     - pass
   * - func
     - FF
     - ``clk``
     - 0.1976
     - 0.0195
     - ``u_replica_steer.looked[1][29]$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_0``
     - 0.3963
     - 0.0213
     - ``u_lane0_tracker.port_data[11]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_0``
     - 0.2803
     - 0.0138
     - ``u_lane0_tracker.state[48]$_SDFFE_PP0P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_0``
     - 0.2146
     - 0.0132
     - ``u_lane0_tracker.state[48]$_SDFFE_PP0P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_1``
     - 0.3952
     - 0.0206
     - ``u_lane1_tracker.port_data[7]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_1``
     - 0.2772
     - 0.0170
     - ``u_replica_steer.looked[1][29]$_DFF_P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_1``
     - 0.2106
     - 0.0178
     - ``u_replica_steer.looked[1][29]$_DFF_P_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_2``
     - 0.3846
     - 0.0055
     - ``u_egress_xbar.window[0][118]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_2``
     - 0.2696
     - 0.0054
     - ``u_egress_xbar.rows[570]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_2``
     - 0.2057
     - 0.0059
     - ``u_egress_xbar.rows[570]$_DFFE_PP_/CLK``
     - pass
   * - shift
     - SS
     - ``shift_clk_3``
     - 0.3821
     - 0.0163
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[90]$_DFF_P_/CLK``
     - pass
   * - shift
     - TT
     - ``shift_clk_3``
     - 0.2684
     - 0.0136
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[90]$_DFF_P_/CLK``
     - pass
   * - shift
     - FF
     - ``shift_clk_3``
     - 0.2050
     - 0.0119
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[90]$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_0``
     - 0.3963
     - 0.0249
     - ``u_lane0_tracker.u_completions.count[1]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_0``
     - 0.2803
     - 0.0160
     - ``u_lane0_tracker.u_completions.count[1]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_0``
     - 0.2146
     - 0.0132
     - ``u_lane0_tracker.state[48]$_SDFFE_PP0P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_1``
     - 0.3952
     - 0.0227
     - ``u_lane1_tracker.u_completions.write_pointer[1]$_SDFF_PP0_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_1``
     - 0.2772
     - 0.0170
     - ``u_replica_steer.looked[1][29]$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_1``
     - 0.2106
     - 0.0178
     - ``u_replica_steer.looked[1][29]$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_2``
     - 0.3846
     - 0.0060
     - ``u_lane0_placement.reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_2``
     - 0.2696
     - 0.0062
     - ``u_lane0_ingress.reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_2``
     - 0.2057
     - 0.0070
     - ``u_lane0_ingress.reset_q$_DFF_P_/CLK``
     - pass
   * - capture
     - SS
     - ``capture_clk_3``
     - 0.3821
     - 0.0163
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[90]$_DFF_P_/CLK``
     - pass
   * - capture
     - TT
     - ``capture_clk_3``
     - 0.2684
     - 0.0136
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[90]$_DFF_P_/CLK``
     - pass
   * - capture
     - FF
     - ``capture_clk_3``
     - 0.2050
     - 0.0119
     - ``u_egress_xbar.g_stream[0].u_port_copy.q[90]$_DFF_P_/CLK``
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
     - 0.3821
     - 0.3963
     - 0.0141
   * - shift
     - TT
     - 0.2684
     - 0.2803
     - 0.0119
   * - shift
     - FF
     - 0.2050
     - 0.2146
     - 0.0096
   * - capture
     - SS
     - 0.3821
     - 0.3963
     - 0.0141
   * - capture
     - TT
     - 0.2684
     - 0.2803
     - 0.0119
   * - capture
     - FF
     - 0.2050
     - 0.2146
     - 0.0096

The run's own figures, each the largest over modes and corners: ``clock_latency_ns`` = 0.4023, ``clock_skew_ns`` = 0.0546, ``port_skew_ns`` = 0.0249.
