.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_1v4

r22 at e65a809: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.3555 ns, ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_`` to ``g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_``. The data path takes 5.1461 ns over 34 points; the largest steps are 0.3531 ns at ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.2655 ns at ``_088730_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 2.0017 ns and the endpoint after 1.7689 ns.

::

    Startpoint: g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0698    0.0016    2.0017 ^ g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1    6.0791    0.0608    0.3531    2.3548 v g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   11.4435    0.0510    0.0659    2.4207 ^ _053622_/Y (sg13g2_inv_2)
         4   17.7068    0.0350    0.0526    2.4733 v rebuffer31837/Y (sg13g2_inv_4)
                                              ...   28 data path points left out
         1    5.7128    0.1395    0.1698    6.9683 ^ remap31661/Y (sg13g2_o21ai_1)
         1    3.4927    0.1049    0.1794    7.1477 ^ _090016_/Y (sg13g2_xnor2_1)
                        0.1049    0.0001    7.1478 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.1478   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0587    0.0035    7.9227 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    7.7045   clock uncertainty
                                  0.1382    7.8427   clock reconvergence pessimism
                                 -0.3394    7.5033   library setup time
                                            7.5033   data required time
    -------------------------------------------------------------------------------------
                                            7.5033   data required time
                                           -7.1478   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3555   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 464: slack 0.3555 ns, ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_`` to ``g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_``. The data path takes 5.1461 ns over 34 points; the largest steps are 0.3531 ns at ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.2655 ns at ``_088730_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 2.0017 ns and the endpoint after 1.7689 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6818) has the same slack.

::

    Startpoint: g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0698    0.0016    2.0017 ^ g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1    6.0791    0.0608    0.3531    2.3548 v g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   11.4435    0.0510    0.0659    2.4207 ^ _053622_/Y (sg13g2_inv_2)
         4   17.7068    0.0350    0.0526    2.4733 v rebuffer31837/Y (sg13g2_inv_4)
                                              ...   28 data path points left out
         1    5.7128    0.1395    0.1698    6.9683 ^ remap31661/Y (sg13g2_o21ai_1)
         1    3.4927    0.1049    0.1794    7.1477 ^ _090016_/Y (sg13g2_xnor2_1)
                        0.1049    0.0001    7.1478 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.1478   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0587    0.0035    7.9227 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    7.7045   clock uncertainty
                                  0.1382    7.8427   clock reconvergence pessimism
                                 -0.3394    7.5033   library setup time
                                            7.5033   data required time
    -------------------------------------------------------------------------------------
                                            7.5033   data required time
                                           -7.1478   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3555   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.6939 ns, from ``g_lane[1].u_lms_lane.weight[3]$_DFF_P_`` to ``scan_out[5]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6845) stands in for it, with the slack, endpoint and startpoint but no points: slack 33.2199 ns, ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_`` to ``g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 19.1748 ns, ``scan_in[6]`` to ``g_lane[1].u_lms_lane.token[4][1]$_DFF_P_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.3555 ns, ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_`` to ``g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_``. The data path takes 5.1461 ns over 34 points; the largest steps are 0.3531 ns at ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.2655 ns at ``_088730_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 2.0017 ns and the endpoint after 1.7689 ns.

::

    Startpoint: g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0698    0.0016    2.0017 ^ g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1    6.0791    0.0608    0.3531    2.3548 v g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   11.4435    0.0510    0.0659    2.4207 ^ _053622_/Y (sg13g2_inv_2)
         4   17.7068    0.0350    0.0526    2.4733 v rebuffer31837/Y (sg13g2_inv_4)
                                              ...   28 data path points left out
         1    5.7128    0.1395    0.1698    6.9683 ^ remap31661/Y (sg13g2_o21ai_1)
         1    3.4927    0.1049    0.1794    7.1477 ^ _090016_/Y (sg13g2_xnor2_1)
                        0.1049    0.0001    7.1478 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.1478   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0587    0.0035    7.9227 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    7.7045   clock uncertainty
                                  0.1382    7.8427   clock reconvergence pessimism
                                 -0.3394    7.5033   library setup time
                                            7.5033   data required time
    -------------------------------------------------------------------------------------
                                            7.5033   data required time
                                           -7.1478   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3555   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 464: slack 0.3555 ns, ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_`` to ``g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_``. The data path takes 5.1461 ns over 34 points; the largest steps are 0.3531 ns at ``g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.2655 ns at ``_088730_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 2.0017 ns and the endpoint after 1.7689 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6818) has the same slack.

::

    Startpoint: g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0698    0.0016    2.0017 ^ g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1    6.0791    0.0608    0.3531    2.3548 v g_lane[1].u_lms_lane.gradient_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   11.4435    0.0510    0.0659    2.4207 ^ _053622_/Y (sg13g2_inv_2)
         4   17.7068    0.0350    0.0526    2.4733 v rebuffer31837/Y (sg13g2_inv_4)
                                              ...   28 data path points left out
         1    5.7128    0.1395    0.1698    6.9683 ^ remap31661/Y (sg13g2_o21ai_1)
         1    3.4927    0.1049    0.1794    7.1477 ^ _090016_/Y (sg13g2_xnor2_1)
                        0.1049    0.0001    7.1478 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.1478   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0587    0.0035    7.9227 ^ g_lane[1].u_lms_lane.rotation_low[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    7.7045   clock uncertainty
                                  0.1382    7.8427   clock reconvergence pessimism
                                 -0.3394    7.5033   library setup time
                                            7.5033   data required time
    -------------------------------------------------------------------------------------
                                            7.5033   data required time
                                           -7.1478   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3555   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1097 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1399 ns over 3 points; the largest steps are 0.1046 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0352 ns at ``hold38444/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.1849 ns and the endpoint after 0.2042 ns.

::

    Startpoint: u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by tck)
    Path Group: tck
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   4 clock network points left out
                        0.0215    0.0022    0.1849 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    2.8608    0.0134    0.1046    0.2895 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.8820    0.0111    0.0352    0.3248 v hold38444/X (sg13g2_buf_1)
                        0.0111    0.0001    0.3248 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3248   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   4 clock network points left out
                        0.0214    0.0023    0.2042 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.2542   clock uncertainty
                                 -0.0192    0.2350   clock reconvergence pessimism
                                 -0.0198    0.2152   library hold time
                                            0.2152   data required time
    -------------------------------------------------------------------------------------
                                            0.2152   data required time
                                           -0.3248   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1097   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1097 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1399 ns over 3 points; the largest steps are 0.1046 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0352 ns at ``hold38444/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.1849 ns and the endpoint after 0.2042 ns.

::

    Startpoint: u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by tck)
    Path Group: tck
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   4 clock network points left out
                        0.0215    0.0022    0.1849 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    2.8608    0.0134    0.1046    0.2895 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.8820    0.0111    0.0352    0.3248 v hold38444/X (sg13g2_buf_1)
                        0.0111    0.0001    0.3248 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3248   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   4 clock network points left out
                        0.0214    0.0023    0.2042 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.2542   clock uncertainty
                                 -0.0192    0.2350   clock reconvergence pessimism
                                 -0.0198    0.2152   library hold time
                                            0.2152   data required time
    -------------------------------------------------------------------------------------
                                            0.2152   data required time
                                           -0.3248   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1097   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1097 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1399 ns over 3 points; the largest steps are 0.1046 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0352 ns at ``hold38444/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.1849 ns and the endpoint after 0.2042 ns.

::

    Startpoint: u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by tck)
    Path Group: tck
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   4 clock network points left out
                        0.0215    0.0022    0.1849 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    2.8608    0.0134    0.1046    0.2895 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.8820    0.0111    0.0352    0.3248 v hold38444/X (sg13g2_buf_1)
                        0.0111    0.0001    0.3248 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3248   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   4 clock network points left out
                        0.0214    0.0023    0.2042 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.2542   clock uncertainty
                                 -0.0192    0.2350   clock reconvergence pessimism
                                 -0.0198    0.2152   library hold time
                                            0.2152   data required time
    -------------------------------------------------------------------------------------
                                            0.2152   data required time
                                           -0.3248   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1097   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 1.2782 ns, ``u_tap_controller.trim_tone_select[2]$_DFFE_NP_`` to ``u_trim_readback.snapshot[6]$_DFFE_PP_``. The data path takes 4.5359 ns over 14 points; the largest steps are 1.1584 ns at ``_064420_/Y (sg13g2_nand4_1)`` and 0.4071 ns at ``rebuffer7016/X (sg13g2_buf_2)``.

::

    Startpoint: u_tap_controller.trim_tone_select[2]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[6]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0345    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/CLK (sg13g2_dfrbpq_2)
         2   43.0720    0.1293    0.3751    0.3751 v u_tap_controller.trim_tone_select[2]$_DFFE_NP_/Q (sg13g2_dfrbpq_2)
         6  136.0563    0.3618    0.4071    0.7822 v rebuffer7016/X (sg13g2_buf_2)
         3   11.1820    0.1462    0.2549    1.0371 ^ rebuffer4656/Y (sg13g2_inv_1)
                                              ...   8 data path points left out
         1    4.6848    0.2419    0.3738    4.4336 ^ _064421_/Y (sg13g2_a22oi_1)
         1    3.1999    0.0657    0.1020    4.5356 v _064422_/Y (sg13g2_inv_1)
                        0.0657    0.0002    4.5359 v u_trim_readback.snapshot[6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            4.5359   data arrival time

                                  6.1538    6.1538   max_delay
                                 -0.3397    5.8141   library setup time
                                            5.8141   data required time
    -------------------------------------------------------------------------------------
                                            5.8141   data required time
                                           -4.5359   data arrival time
    -------------------------------------------------------------------------------------
                                            1.2782   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  5.1225  ``trst_n`` to ``u_tap_controller.instruction[3]``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  4.4230  ``u_config_ring.shift_stage[172]`` to ``u_config_ring.cfg[172]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24  4.7193  ``u_memory_bist.fail[5]`` to ``u_tap_controller.dr_shift[2]``
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  1.2782  ``u_tap_controller.trim_tone_select[2]`` to ``u_trim_readback.snapshot[6]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  4.3366  ``u_trim_readback.snapshot[9]`` to ``u_tap_controller.dr_shift[13]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  5.0423  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  3.5491  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  5.4094  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  5.2087  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
===============================================  =============================================  =====  ======  ====================

Timing exceptions
-----------------

Endpoints that each path exception takes at slow_1p08V_125C, per mode. The 7472 in all are the run's excepted endpoints; ``func`` alone has 794.

==========================================  ====  =====  ====  ====================
Site                                        func  shift  bist  Exception
==========================================  ====  =====  ====  ====================
build/1.4/src/constraints/crossings.sdc:11   299    301   299  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.4/src/constraints/crossings.sdc:12   299    301   299  ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.4/src/constraints/crossings.sdc:16     1    300     1  ``set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.4/src/constraints/crossings.sdc:17     1    300     1  ``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.4/src/constraints/crossings.sdc:22    37     37    37  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
build/1.4/src/constraints/crossings.sdc:23    37     37    37  ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
build/1.4/src/constraints/crossings.sdc:28    38     38    38  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
build/1.4/src/constraints/crossings.sdc:29    38     38    38  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
build/1.4/src/constraints/crossings.sdc:37     5   2249     5  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
build/1.4/src/constraints/crossings.sdc:38     5   2249     5  ``set_false_path -hold -from [get_ports rst_n]``
build/1.4/src/constraints/crossings.sdc:42    17     17    17  ``set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]``
build/1.4/src/constraints/crossings.sdc:43    17     17    17  ``set_false_path -hold -from [get_ports trst_n]``
all                                          794   5884   794
==========================================  ====  =====  ====  ====================

The rest of the run's 22 exceptions set constants or disable arcs, and take no endpoints of their own.

======================================  =====  ====================
Site                                    Modes  Setting
======================================  =====  ====================
build/1.4/src/constraints/bist.sdc:10   bist   ``set_case_analysis 0 [get_ports scan_en]``
build/1.4/src/constraints/bist.sdc:11   bist   ``set_case_analysis 0 [get_ports test_mode]``
build/1.4/src/constraints/bist.sdc:13   bist   ``set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.4/src/constraints/bist.sdc:18   bist   ``set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]``
build/1.4/src/constraints/func.sdc:11   func   ``set_case_analysis 0 [get_ports scan_en]``
build/1.4/src/constraints/func.sdc:12   func   ``set_case_analysis 0 [get_ports test_mode]``
build/1.4/src/constraints/func.sdc:14   func   ``set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.4/src/constraints/func.sdc:19   func   ``set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]``
build/1.4/src/constraints/shift.sdc:10  shift  ``set_case_analysis 1 [get_ports scan_en]``
build/1.4/src/constraints/shift.sdc:11  shift  ``set_case_analysis 1 [get_ports test_mode]``
======================================  =====  ====================
