.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_1v4

r31 at 68af68d: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.1492 ns, ``g_lane[0].u_lms_lane.token[4][12]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight[26]$_DFF_P_``. The data path takes 5.0261 ns over 10 points; the largest steps are 1.8136 ns at ``remap30778/Y (sg13g2_a221oi_1)`` and 1.2248 ns at ``remap27143/Y (sg13g2_nand2_2)``. The clock reaches the startpoint after 2.0627 ns and the endpoint after 1.7939 ns.

::

    Startpoint: g_lane[0].u_lms_lane.token[4][12]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight[26]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0648    0.0009    2.0627 ^ g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         6   40.0856    0.1492    0.4797    2.5425 v g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         5   30.3536    0.1028    0.2781    2.8205 v _050348_/X (sg13g2_and3_2)
         8   28.3024    0.0905    0.2064    3.0270 v _050352_/X (sg13g2_buf_2)
                                              ...   4 data path points left out
         1  112.8194    2.2287    1.8136    5.8410 ^ remap30778/Y (sg13g2_a221oi_1)
         1   91.7899    0.8832    1.2248    7.0658 v remap27143/Y (sg13g2_nand2_2)
                        0.8840    0.0230    7.0888 v g_lane[0].u_lms_lane.weight[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.0888   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0685    0.0046    7.9477 ^ g_lane[0].u_lms_lane.weight[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    7.7295   clock uncertainty
                                  0.0643    7.7938   clock reconvergence pessimism
                                 -0.5559    7.2379   library setup time
                                            7.2379   data required time
    -------------------------------------------------------------------------------------
                                            7.2379   data required time
                                           -7.0888   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1492   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 468: slack 0.1492 ns, ``g_lane[0].u_lms_lane.token[4][12]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight[26]$_DFF_P_``. The data path takes 5.0261 ns over 10 points; the largest steps are 1.8136 ns at ``remap30778/Y (sg13g2_a221oi_1)`` and 1.2248 ns at ``remap27143/Y (sg13g2_nand2_2)``. The clock reaches the startpoint after 2.0627 ns and the endpoint after 1.7939 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6818) has the same slack.

::

    Startpoint: g_lane[0].u_lms_lane.token[4][12]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight[26]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0648    0.0009    2.0627 ^ g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         6   40.0856    0.1492    0.4797    2.5425 v g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         5   30.3536    0.1028    0.2781    2.8205 v _050348_/X (sg13g2_and3_2)
         8   28.3024    0.0905    0.2064    3.0270 v _050352_/X (sg13g2_buf_2)
                                              ...   4 data path points left out
         1  112.8194    2.2287    1.8136    5.8410 ^ remap30778/Y (sg13g2_a221oi_1)
         1   91.7899    0.8832    1.2248    7.0658 v remap27143/Y (sg13g2_nand2_2)
                        0.8840    0.0230    7.0888 v g_lane[0].u_lms_lane.weight[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.0888   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0685    0.0046    7.9477 ^ g_lane[0].u_lms_lane.weight[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    7.7295   clock uncertainty
                                  0.0643    7.7938   clock reconvergence pessimism
                                 -0.5559    7.2379   library setup time
                                            7.2379   data required time
    -------------------------------------------------------------------------------------
                                            7.2379   data required time
                                           -7.0888   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1492   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.4924 ns, from ``g_channel[11].u_weight_memory.write_data[0]$_DFFE_PP_`` to ``scan_out[7]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6845) stands in for it, with the slack, endpoint and startpoint but no points: slack 33.0138 ns, ``g_lane[0].u_lms_lane.token[4][12]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight[26]$_DFF_P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 18.8138 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.1492 ns, ``g_lane[0].u_lms_lane.token[4][12]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight[26]$_DFF_P_``. The data path takes 5.0261 ns over 10 points; the largest steps are 1.8136 ns at ``remap30778/Y (sg13g2_a221oi_1)`` and 1.2248 ns at ``remap27143/Y (sg13g2_nand2_2)``. The clock reaches the startpoint after 2.0627 ns and the endpoint after 1.7939 ns.

::

    Startpoint: g_lane[0].u_lms_lane.token[4][12]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight[26]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0648    0.0009    2.0627 ^ g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         6   40.0856    0.1492    0.4797    2.5425 v g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         5   30.3536    0.1028    0.2781    2.8205 v _050348_/X (sg13g2_and3_2)
         8   28.3024    0.0905    0.2064    3.0270 v _050352_/X (sg13g2_buf_2)
                                              ...   4 data path points left out
         1  112.8194    2.2287    1.8136    5.8410 ^ remap30778/Y (sg13g2_a221oi_1)
         1   91.7899    0.8832    1.2248    7.0658 v remap27143/Y (sg13g2_nand2_2)
                        0.8840    0.0230    7.0888 v g_lane[0].u_lms_lane.weight[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.0888   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0685    0.0046    7.9477 ^ g_lane[0].u_lms_lane.weight[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    7.7295   clock uncertainty
                                  0.0643    7.7938   clock reconvergence pessimism
                                 -0.5559    7.2379   library setup time
                                            7.2379   data required time
    -------------------------------------------------------------------------------------
                                            7.2379   data required time
                                           -7.0888   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1492   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 468: slack 0.1492 ns, ``g_lane[0].u_lms_lane.token[4][12]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight[26]$_DFF_P_``. The data path takes 5.0261 ns over 10 points; the largest steps are 1.8136 ns at ``remap30778/Y (sg13g2_a221oi_1)`` and 1.2248 ns at ``remap27143/Y (sg13g2_nand2_2)``. The clock reaches the startpoint after 2.0627 ns and the endpoint after 1.7939 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6818) has the same slack.

::

    Startpoint: g_lane[0].u_lms_lane.token[4][12]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight[26]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   11 clock network points left out
                        0.0648    0.0009    2.0627 ^ g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         6   40.0856    0.1492    0.4797    2.5425 v g_lane[0].u_lms_lane.token[4][12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         5   30.3536    0.1028    0.2781    2.8205 v _050348_/X (sg13g2_and3_2)
         8   28.3024    0.0905    0.2064    3.0270 v _050352_/X (sg13g2_buf_2)
                                              ...   4 data path points left out
         1  112.8194    2.2287    1.8136    5.8410 ^ remap30778/Y (sg13g2_a221oi_1)
         1   91.7899    0.8832    1.2248    7.0658 v remap27143/Y (sg13g2_nand2_2)
                        0.8840    0.0230    7.0888 v g_lane[0].u_lms_lane.weight[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.0888   data arrival time

                                  6.1538    6.1538   clock clk (rise edge)
                                  0.0000    6.1538   clock source latency
                                              ...   11 clock network points left out
                        0.0685    0.0046    7.9477 ^ g_lane[0].u_lms_lane.weight[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    7.7295   clock uncertainty
                                  0.0643    7.7938   clock reconvergence pessimism
                                 -0.5559    7.2379   library setup time
                                            7.2379   data required time
    -------------------------------------------------------------------------------------
                                            7.2379   data required time
                                           -7.0888   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1492   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1100 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1403 ns over 3 points; the largest steps are 0.1050 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0353 ns at ``hold35872/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.2573 ns and the endpoint after 0.2842 ns.

::

    Startpoint: u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by tck)
    Path Group: tck
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0207    0.0042    0.2573 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.2899    0.0141    0.1050    0.3623 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.7068    0.0108    0.0353    0.3975 v hold35872/X (sg13g2_buf_1)
                        0.0108    0.0001    0.3976 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3976   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0205    0.0044    0.2842 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3342   clock uncertainty
                                 -0.0266    0.3075   clock reconvergence pessimism
                                 -0.0199    0.2876   library hold time
                                            0.2876   data required time
    -------------------------------------------------------------------------------------
                                            0.2876   data required time
                                           -0.3976   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1100   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1100 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1403 ns over 3 points; the largest steps are 0.1050 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0353 ns at ``hold35872/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.2573 ns and the endpoint after 0.2842 ns.

::

    Startpoint: u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by tck)
    Path Group: tck
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0207    0.0042    0.2573 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.2899    0.0141    0.1050    0.3623 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.7068    0.0108    0.0353    0.3975 v hold35872/X (sg13g2_buf_1)
                        0.0108    0.0001    0.3976 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3976   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0205    0.0044    0.2842 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3342   clock uncertainty
                                 -0.0266    0.3075   clock reconvergence pessimism
                                 -0.0199    0.2876   library hold time
                                            0.2876   data required time
    -------------------------------------------------------------------------------------
                                            0.2876   data required time
                                           -0.3976   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1100   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1100 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1403 ns over 3 points; the largest steps are 0.1050 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0353 ns at ``hold35872/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.2573 ns and the endpoint after 0.2842 ns.

::

    Startpoint: u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by tck)
    Path Group: tck
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0207    0.0042    0.2573 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.2899    0.0141    0.1050    0.3623 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.7068    0.0108    0.0353    0.3975 v hold35872/X (sg13g2_buf_1)
                        0.0108    0.0001    0.3976 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3976   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0205    0.0044    0.2842 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3342   clock uncertainty
                                 -0.0266    0.3075   clock reconvergence pessimism
                                 -0.0199    0.2876   library hold time
                                            0.2876   data required time
    -------------------------------------------------------------------------------------
                                            0.2876   data required time
                                           -0.3976   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1100   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.9290 ns, ``u_tap_controller.trim_tone_select[1]$_DFFE_NP_`` to ``u_trim_readback.snapshot[30]$_DFFE_PP_``. The data path takes 4.8964 ns over 14 points; the largest steps are 0.6503 ns at ``rebuffer6026/X (sg13g2_buf_1)`` and 0.5331 ns at ``u_tap_controller.trim_tone_select[1]$_DFFE_NP_/Q (sg13g2_dfrbpq_2)``.

::

    Startpoint: u_tap_controller.trim_tone_select[1]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[30]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0376    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[1]$_DFFE_NP_/CLK (sg13g2_dfrbpq_2)
         5  111.5438    0.3597    0.5331    0.5331 ^ u_tap_controller.trim_tone_select[1]$_DFFE_NP_/Q (sg13g2_dfrbpq_2)
         5   18.7695    0.1885    0.2901    0.8232 v _055815_/Y (sg13g2_inv_1)
         3   69.5037    0.4602    0.4624    1.2856 ^ _065284_/Y (sg13g2_nor2_2)
                                              ...   8 data path points left out
         1    3.5113    0.1005    0.3743    4.7493 ^ _065550_/Y (sg13g2_nor2b_1)
         1    4.6756    0.0725    0.1467    4.8960 ^ _065551_/X (sg13g2_a21o_1)
                        0.0725    0.0004    4.8964 ^ u_trim_readback.snapshot[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            4.8964   data arrival time

                                  6.1538    6.1538   max_delay
                                 -0.3284    5.8254   library setup time
                                            5.8254   data required time
    -------------------------------------------------------------------------------------
                                            5.8254   data required time
                                           -4.8964   data arrival time
    -------------------------------------------------------------------------------------
                                            0.9290   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  4.8919  ``trst_n`` to ``u_tap_controller.tdo_en``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  4.5632  ``u_config_ring.shift_stage[0]`` to ``u_config_ring.cfg[0]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24  4.6183  ``u_memory_bist.fail[0]`` to ``u_tap_controller.dr_shift[2]``
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  0.9290  ``u_tap_controller.trim_tone_select[1]`` to ``u_trim_readback.snapshot[30]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  4.4028  ``u_trim_readback.snapshot[26]`` to ``u_tap_controller.dr_shift[30]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  4.9987  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  3.6258  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  5.3214  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  5.3256  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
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
