.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_sp

r25 at 73fbb33: worst paths and exceptions
==========================================

Sign-off verdict OPEN. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.4982 ns, ``u_frequency_loop.integral_operand[9]$_DFFE_PP_`` to ``u_frequency_loop.trim[131]$_DFFE_PP0P_``. The data path takes 6.0503 ns over 33 points; the largest steps are 0.5578 ns at ``_070732_/Y (sg13g2_a21oi_1)`` and 0.4501 ns at ``u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)``. The clock reaches the startpoint after 1.8934 ns and the endpoint after 1.6959 ns.

::

    Startpoint: u_frequency_loop.integral_operand[9]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frequency_loop.trim[131]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0775    0.0016    1.8934 ^ u_frequency_loop.integral_operand[9]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
         5   27.1822    0.1126    0.4501    2.3436 v u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         5   20.3035    0.0921    0.1288    2.4723 ^ _053208_/Y (sg13g2_nand2_2)
         6   23.1300    0.2477    0.2509    2.7232 v remap10668/Y (sg13g2_o21ai_1)
                                              ...   27 data path points left out
         6   76.9792    0.2574    0.3855    7.7624 ^ remap13031/X (sg13g2_and2_2)
         1    4.5092    0.1023    0.1810    7.9434 v _083543_/Y (sg13g2_o21ai_1)
                        0.1023    0.0003    7.9437 v u_frequency_loop.trim[131]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                            7.9437   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0511    0.0020    8.9686 ^ u_frequency_loop.trim[131]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7504   clock uncertainty
                                  0.0484    8.7988   clock reconvergence pessimism
                                 -0.3569    8.4419   library setup time
                                            8.4419   data required time
    -------------------------------------------------------------------------------------
                                            8.4419   data required time
                                           -7.9437   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4982   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 451: slack 0.4982 ns, ``u_frequency_loop.integral_operand[9]$_DFFE_PP_`` to ``u_frequency_loop.trim[131]$_DFFE_PP0P_``. The data path takes 6.0503 ns over 33 points; the largest steps are 0.5578 ns at ``_070732_/Y (sg13g2_a21oi_1)`` and 0.4501 ns at ``u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)``. The clock reaches the startpoint after 1.8934 ns and the endpoint after 1.6959 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6156) has the same slack.

::

    Startpoint: u_frequency_loop.integral_operand[9]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frequency_loop.trim[131]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0775    0.0016    1.8934 ^ u_frequency_loop.integral_operand[9]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
         5   27.1822    0.1126    0.4501    2.3436 v u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         5   20.3035    0.0921    0.1288    2.4723 ^ _053208_/Y (sg13g2_nand2_2)
         6   23.1300    0.2477    0.2509    2.7232 v remap10668/Y (sg13g2_o21ai_1)
                                              ...   27 data path points left out
         6   76.9792    0.2574    0.3855    7.7624 ^ remap13031/X (sg13g2_and2_2)
         1    4.5092    0.1023    0.1810    7.9434 v _083543_/Y (sg13g2_o21ai_1)
                        0.1023    0.0003    7.9437 v u_frequency_loop.trim[131]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                            7.9437   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0511    0.0020    8.9686 ^ u_frequency_loop.trim[131]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7504   clock uncertainty
                                  0.0484    8.7988   clock reconvergence pessimism
                                 -0.3569    8.4419   library setup time
                                            8.4419   data required time
    -------------------------------------------------------------------------------------
                                            8.4419   data required time
                                           -7.9437   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4982   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.6941 ns, from ``g_lane[1].u_lms_lane.token[9][7]$_DFF_P_`` to ``scan_out[5]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6195) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.2439 ns, ``u_frequency_loop.integral_operand[9]$_DFFE_PP_`` to ``u_frequency_loop.trim[131]$_DFFE_PP0P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 19.0426 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.4982 ns, ``u_frequency_loop.integral_operand[9]$_DFFE_PP_`` to ``u_frequency_loop.trim[131]$_DFFE_PP0P_``. The data path takes 6.0503 ns over 33 points; the largest steps are 0.5578 ns at ``_070732_/Y (sg13g2_a21oi_1)`` and 0.4501 ns at ``u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)``. The clock reaches the startpoint after 1.8934 ns and the endpoint after 1.6959 ns.

::

    Startpoint: u_frequency_loop.integral_operand[9]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frequency_loop.trim[131]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0775    0.0016    1.8934 ^ u_frequency_loop.integral_operand[9]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
         5   27.1822    0.1126    0.4501    2.3436 v u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         5   20.3035    0.0921    0.1288    2.4723 ^ _053208_/Y (sg13g2_nand2_2)
         6   23.1300    0.2477    0.2509    2.7232 v remap10668/Y (sg13g2_o21ai_1)
                                              ...   27 data path points left out
         6   76.9792    0.2574    0.3855    7.7624 ^ remap13031/X (sg13g2_and2_2)
         1    4.5092    0.1023    0.1810    7.9434 v _083543_/Y (sg13g2_o21ai_1)
                        0.1023    0.0003    7.9437 v u_frequency_loop.trim[131]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                            7.9437   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0511    0.0020    8.9686 ^ u_frequency_loop.trim[131]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7504   clock uncertainty
                                  0.0484    8.7988   clock reconvergence pessimism
                                 -0.3569    8.4419   library setup time
                                            8.4419   data required time
    -------------------------------------------------------------------------------------
                                            8.4419   data required time
                                           -7.9437   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4982   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 451: slack 0.4982 ns, ``u_frequency_loop.integral_operand[9]$_DFFE_PP_`` to ``u_frequency_loop.trim[131]$_DFFE_PP0P_``. The data path takes 6.0503 ns over 33 points; the largest steps are 0.5578 ns at ``_070732_/Y (sg13g2_a21oi_1)`` and 0.4501 ns at ``u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)``. The clock reaches the startpoint after 1.8934 ns and the endpoint after 1.6959 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6156) has the same slack.

::

    Startpoint: u_frequency_loop.integral_operand[9]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frequency_loop.trim[131]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0775    0.0016    1.8934 ^ u_frequency_loop.integral_operand[9]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
         5   27.1822    0.1126    0.4501    2.3436 v u_frequency_loop.integral_operand[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         5   20.3035    0.0921    0.1288    2.4723 ^ _053208_/Y (sg13g2_nand2_2)
         6   23.1300    0.2477    0.2509    2.7232 v remap10668/Y (sg13g2_o21ai_1)
                                              ...   27 data path points left out
         6   76.9792    0.2574    0.3855    7.7624 ^ remap13031/X (sg13g2_and2_2)
         1    4.5092    0.1023    0.1810    7.9434 v _083543_/Y (sg13g2_o21ai_1)
                        0.1023    0.0003    7.9437 v u_frequency_loop.trim[131]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                            7.9437   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0511    0.0020    8.9686 ^ u_frequency_loop.trim[131]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7504   clock uncertainty
                                  0.0484    8.7988   clock reconvergence pessimism
                                 -0.3569    8.4419   library setup time
                                            8.4419   data required time
    -------------------------------------------------------------------------------------
                                            8.4419   data required time
                                           -7.9437   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4982   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1072 ns, ``g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_``. The data path takes 0.1407 ns over 2 points; the largest steps are 0.1401 ns at ``g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0006 ns at ``g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)``. The clock reaches the startpoint after 0.7248 ns and the endpoint after 0.8580 ns.

::

    Startpoint: g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0311    0.0011    0.7248 ^ g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   11.0313    0.0352    0.1401    0.8649 v g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0352    0.0006    0.8655 v g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            0.8655   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0345    0.0018    0.8580 ^ g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9080   clock uncertainty
                                 -0.0537    0.8543   clock reconvergence pessimism
                                 -0.0959    0.7584   library hold time
                                            0.7584   data required time
    -------------------------------------------------------------------------------------
                                            0.7584   data required time
                                           -0.8655   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1072   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1072 ns, ``g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_``. The data path takes 0.1408 ns over 2 points; the largest steps are 0.1401 ns at ``g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0006 ns at ``g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)``. The clock reaches the startpoint after 0.7248 ns and the endpoint after 0.8580 ns.

::

    Startpoint: g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0311    0.0011    0.7248 ^ g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   11.0313    0.0352    0.1401    0.8649 v g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0352    0.0006    0.8656 v g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            0.8656   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0345    0.0018    0.8580 ^ g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9080   clock uncertainty
                                 -0.0537    0.8543   clock reconvergence pessimism
                                 -0.0959    0.7584   library hold time
                                            0.7584   data required time
    -------------------------------------------------------------------------------------
                                            0.7584   data required time
                                           -0.8656   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1072   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1072 ns, ``g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_`` to ``g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_``. The data path takes 0.1407 ns over 2 points; the largest steps are 0.1401 ns at ``g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0006 ns at ``g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)``. The clock reaches the startpoint after 0.7248 ns and the endpoint after 0.8580 ns.

::

    Startpoint: g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0311    0.0011    0.7248 ^ g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   11.0313    0.0352    0.1401    0.8649 v g_lane[0].u_lms_lane.weight_delay[1][30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0352    0.0006    0.8655 v g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            0.8655   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0345    0.0018    0.8580 ^ g_lane[0].u_lms_lane.weight_delay[2][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9080   clock uncertainty
                                 -0.0537    0.8543   clock reconvergence pessimism
                                 -0.0959    0.7584   library hold time
                                            0.7584   data required time
    -------------------------------------------------------------------------------------
                                            0.7584   data required time
                                           -0.8655   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1072   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 2.0681 ns, ``u_tap_controller.trim_tone_select[2]$_DFFE_NP_`` to ``u_trim_readback.snapshot[15]$_DFFE_PP_``. The data path takes 4.8664 ns over 12 points; the largest steps are 1.2837 ns at ``_066829_/Y (sg13g2_nand4_1)`` and 0.7321 ns at ``_066827_/Y (sg13g2_a22oi_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[2]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[15]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0361    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/CLK (sg13g2_dfrbpq_2)
         3   78.0035    0.2544    0.4631    0.4631 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/Q (sg13g2_dfrbpq_2)
         6   41.9013    0.2728    0.3818    0.8450 ^ rebuffer3523/X (sg13g2_buf_1)
         3   12.0406    0.1193    0.1785    1.0234 v _055681_/Y (sg13g2_inv_1)
                                              ...   6 data path points left out
         1    4.7643    0.2335    0.3602    4.7633 ^ _066830_/Y (sg13g2_a22oi_1)
         1    3.5364    0.0658    0.1028    4.8662 v _066831_/Y (sg13g2_inv_1)
                        0.0658    0.0003    4.8664 v u_trim_readback.snapshot[15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            4.8664   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3382    6.9345   library setup time
                                            6.9345   data required time
    -------------------------------------------------------------------------------------
                                            6.9345   data required time
                                           -4.8664   data arrival time
    -------------------------------------------------------------------------------------
                                            2.0681   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  5.8793  ``trst_n`` to ``u_tap_controller.state[2]``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.6291  ``u_config_ring.shift_stage[0]`` to ``u_config_ring.cfg[0]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24  5.7457  ``u_memory_bist.fail[4]`` to ``u_tap_controller.dr_shift[2]``
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  2.0681  ``u_tap_controller.trim_tone_select[2]`` to ``u_trim_readback.snapshot[15]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  5.6811  ``u_trim_readback.good`` to ``u_tap_controller.dr_shift[0]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  6.0346  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.7274  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.4568  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  6.0656  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
===============================================  =============================================  =====  ======  ====================

Timing exceptions
-----------------

Endpoints that each path exception takes at slow_1p08V_125C, per mode. The 7504 in all are the run's excepted endpoints; ``func`` alone has 794.

=========================================  ====  =====  ====  ====================
Site                                       func  shift  bist  Exception
=========================================  ====  =====  ====  ====================
build/sp/src/constraints/crossings.sdc:11   299    301   299  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
build/sp/src/constraints/crossings.sdc:12   299    301   299  ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
build/sp/src/constraints/crossings.sdc:16     1    300     1  ``set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/sp/src/constraints/crossings.sdc:17     1    300     1  ``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/sp/src/constraints/crossings.sdc:22    37     37    37  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
build/sp/src/constraints/crossings.sdc:23    37     37    37  ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
build/sp/src/constraints/crossings.sdc:28    38     38    38  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
build/sp/src/constraints/crossings.sdc:29    38     38    38  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
build/sp/src/constraints/crossings.sdc:37     5   2265     5  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
build/sp/src/constraints/crossings.sdc:38     5   2265     5  ``set_false_path -hold -from [get_ports rst_n]``
build/sp/src/constraints/crossings.sdc:42    17     17    17  ``set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]``
build/sp/src/constraints/crossings.sdc:43    17     17    17  ``set_false_path -hold -from [get_ports trst_n]``
all                                         794   5916   794
=========================================  ====  =====  ====  ====================

The rest of the run's 22 exceptions set constants or disable arcs, and take no endpoints of their own.

=====================================  =====  ====================
Site                                   Modes  Setting
=====================================  =====  ====================
build/sp/src/constraints/bist.sdc:9    bist   ``set_case_analysis 0 [get_ports scan_en]``
build/sp/src/constraints/bist.sdc:10   bist   ``set_case_analysis 0 [get_ports test_mode]``
build/sp/src/constraints/bist.sdc:12   bist   ``set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/sp/src/constraints/bist.sdc:17   bist   ``set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]``
build/sp/src/constraints/func.sdc:10   func   ``set_case_analysis 0 [get_ports scan_en]``
build/sp/src/constraints/func.sdc:11   func   ``set_case_analysis 0 [get_ports test_mode]``
build/sp/src/constraints/func.sdc:13   func   ``set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/sp/src/constraints/func.sdc:18   func   ``set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]``
build/sp/src/constraints/shift.sdc:10  shift  ``set_case_analysis 1 [get_ports scan_en]``
build/sp/src/constraints/shift.sdc:11  shift  ``set_case_analysis 1 [get_ports test_mode]``
=====================================  =====  ====================
