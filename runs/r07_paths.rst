.. Written by checks/path_excerpts.py from build/signoff/alwar_scc

r07 at f6139e0: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.7567 ns, ``u_reset_sync.stage[1]$_DFF_PN0_`` to ``u_frame_output.out_q[176]$_DFF_PP0_``. The data path takes 5.8601 ns over 33 points; the largest steps are 0.3530 ns at ``u_reset_sync.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)`` and 0.2879 ns at ``rebuffer5976/X (sg13g2_buf_2)``. The clock reaches the startpoint after 1.7556 ns and the endpoint after 1.5156 ns.

::

    Startpoint: u_reset_sync.stage[1]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frame_output.out_q[176]$_DFF_PP0_
              (recovery check against rising-edge clock clk)
    Path Group: asynchronous
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0818    0.0012    1.7556 ^ u_reset_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    6.4689    0.0718    0.3530    2.1086 ^ u_reset_sync.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2    7.6817    0.0625    0.1955    2.3041 ^ _043305_/X (sg13g2_mux2_2)
         2   32.6171    0.0750    0.1816    2.4857 ^ rebuffer5558/X (sg13g2_buf_4)
                                              ...   27 data path points left out
         8   44.7194    0.0554    0.1642    7.4038 ^ rebuffer7408/X (sg13g2_buf_8)
         7   40.1087    0.1396    0.2088    7.6126 ^ rebuffer7409/X (sg13g2_buf_2)
                        0.1398    0.0031    7.6157 ^ u_frame_output.out_q[176]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                            7.6157   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0435    0.0017    8.7883 ^ u_frame_output.out_q[176]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.5701   clock uncertainty
                                  0.0464    8.6165   clock reconvergence pessimism
                                 -0.2441    8.3724   library recovery time
                                            8.3724   data required time
    -------------------------------------------------------------------------------------
                                            8.3724   data required time
                                           -7.6157   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7567   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 571: slack 0.7780 ns, ``g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_``. The data path takes 5.6765 ns over 34 points; the largest steps are 0.4457 ns at ``g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)`` and 0.2832 ns at ``_060583_/X (sg13g2_xor2_1)``. The clock reaches the startpoint after 1.7676 ns and the endpoint after 1.4655 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6697) has the same slack.

::

    Startpoint: g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0734    0.0011    1.7676 ^ g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         5   27.8196    0.1295    0.4457    2.2133 ^ g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    5.8990    0.0751    0.1246    2.3379 v remap12998/Y (sg13g2_a21oi_2)
         2    8.8248    0.1816    0.2042    2.5421 ^ remap12999/Y (sg13g2_o21ai_1)
                                              ...   28 data path points left out
         1    5.4348    0.0633    0.0746    7.2805 v remap15504/Y (sg13g2_nand2_2)
         1    4.7006    0.0864    0.1633    7.4438 v _084178_/Y (sg13g2_xnor2_1)
                        0.0864    0.0003    7.4441 v g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.4441   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   8 clock network points left out
                        0.0792    0.0014    8.7382 ^ g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.5200   clock uncertainty
                                  0.0464    8.5664   clock reconvergence pessimism
                                 -0.3443    8.2221   library setup time
                                            8.2221   data required time
    -------------------------------------------------------------------------------------
                                            8.2221   data required time
                                           -7.4441   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7780   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.4010 ns, from ``g_channel[11].u_weight_memory.write_data[0]$_DFFE_PP_`` to ``scan_out[7]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6725) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.5233 ns, ``g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 18.8579 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.7567 ns, ``u_reset_sync.stage[1]$_DFF_PN0_`` to ``u_frame_output.out_q[176]$_DFF_PP0_``. The data path takes 5.8601 ns over 33 points; the largest steps are 0.3530 ns at ``u_reset_sync.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)`` and 0.2879 ns at ``rebuffer5976/X (sg13g2_buf_2)``. The clock reaches the startpoint after 1.7556 ns and the endpoint after 1.5156 ns.

::

    Startpoint: u_reset_sync.stage[1]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frame_output.out_q[176]$_DFF_PP0_
              (recovery check against rising-edge clock clk)
    Path Group: asynchronous
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0818    0.0012    1.7556 ^ u_reset_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    6.4689    0.0718    0.3530    2.1086 ^ u_reset_sync.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2    7.6817    0.0625    0.1955    2.3041 ^ _043305_/X (sg13g2_mux2_2)
         2   32.6171    0.0750    0.1816    2.4857 ^ rebuffer5558/X (sg13g2_buf_4)
                                              ...   27 data path points left out
         8   44.7194    0.0554    0.1642    7.4038 ^ rebuffer7408/X (sg13g2_buf_8)
         7   40.1087    0.1396    0.2088    7.6126 ^ rebuffer7409/X (sg13g2_buf_2)
                        0.1398    0.0031    7.6157 ^ u_frame_output.out_q[176]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                            7.6157   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0435    0.0017    8.7883 ^ u_frame_output.out_q[176]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.5701   clock uncertainty
                                  0.0464    8.6165   clock reconvergence pessimism
                                 -0.2441    8.3724   library recovery time
                                            8.3724   data required time
    -------------------------------------------------------------------------------------
                                            8.3724   data required time
                                           -7.6157   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7567   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 571: slack 0.7780 ns, ``g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_``. The data path takes 5.6765 ns over 34 points; the largest steps are 0.4457 ns at ``g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)`` and 0.2832 ns at ``_060583_/X (sg13g2_xor2_1)``. The clock reaches the startpoint after 1.7676 ns and the endpoint after 1.4655 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6697) has the same slack.

::

    Startpoint: g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0734    0.0011    1.7676 ^ g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         5   27.8196    0.1295    0.4457    2.2133 ^ g_lane[0].u_lms_lane.gradient_i[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    5.8990    0.0751    0.1246    2.3379 v remap12998/Y (sg13g2_a21oi_2)
         2    8.8248    0.1816    0.2042    2.5421 ^ remap12999/Y (sg13g2_o21ai_1)
                                              ...   28 data path points left out
         1    5.4348    0.0633    0.0746    7.2805 v remap15504/Y (sg13g2_nand2_2)
         1    4.7006    0.0864    0.1633    7.4438 v _084178_/Y (sg13g2_xnor2_1)
                        0.0864    0.0003    7.4441 v g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.4441   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   8 clock network points left out
                        0.0792    0.0014    8.7382 ^ g_lane[0].u_lms_lane.rotation_low[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.5200   clock uncertainty
                                  0.0464    8.5664   clock reconvergence pessimism
                                 -0.3443    8.2221   library setup time
                                            8.2221   data required time
    -------------------------------------------------------------------------------------
                                            8.2221   data required time
                                           -7.4441   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7780   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1011 ns, ``g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_`` to ``g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_``. The data path takes 0.1926 ns over 3 points; the largest steps are 0.1421 ns at ``g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0500 ns at ``hold21417/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.6617 ns and the endpoint after 0.8138 ns.

::

    Startpoint: g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0357    0.0036    0.6617 ^ g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   11.2947    0.0358    0.1421    0.8038 v g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    6.6878    0.0209    0.0500    0.8539 v hold21417/X (sg13g2_buf_1)
                        0.0209    0.0005    0.8543 v g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.8543   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0346    0.0020    0.8138 ^ g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.8638   clock uncertainty
                                 -0.0198    0.8439   clock reconvergence pessimism
                                 -0.0907    0.7532   library hold time
                                            0.7532   data required time
    -------------------------------------------------------------------------------------
                                            0.7532   data required time
                                           -0.8543   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1011   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1011 ns, ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_`` to ``g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_``. The data path takes 0.2093 ns over 3 points; the largest steps are 0.1541 ns at ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0550 ns at ``hold20879/X (sg13g2_buf_2)``. The clock reaches the startpoint after 0.7003 ns and the endpoint after 0.8679 ns.

::

    Startpoint: g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0329    0.0018    0.7003 ^ g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   18.3947    0.0511    0.1541    0.8545 v g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    3.8003    0.0147    0.0550    0.9095 v hold20879/X (sg13g2_buf_2)
                        0.0147    0.0001    0.9096 v g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.9096   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0339    0.0020    0.8679 ^ g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9179   clock uncertainty
                                 -0.0198    0.8981   clock reconvergence pessimism
                                 -0.0896    0.8085   library hold time
                                            0.8085   data required time
    -------------------------------------------------------------------------------------
                                            0.8085   data required time
                                           -0.9096   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1011   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1011 ns, ``g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_`` to ``g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_``. The data path takes 0.1926 ns over 3 points; the largest steps are 0.1421 ns at ``g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0500 ns at ``hold21417/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.6617 ns and the endpoint after 0.8138 ns.

::

    Startpoint: g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0357    0.0036    0.6617 ^ g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   11.2947    0.0358    0.1421    0.8038 v g_channel[7].u_weight_memory.bist_address[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    6.6878    0.0209    0.0500    0.8539 v hold21417/X (sg13g2_buf_1)
                        0.0209    0.0005    0.8543 v g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.8543   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0346    0.0020    0.8138 ^ g_channel[7].u_weight_memory.bist_address[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.8638   clock uncertainty
                                 -0.0198    0.8439   clock reconvergence pessimism
                                 -0.0907    0.7532   library hold time
                                            0.7532   data required time
    -------------------------------------------------------------------------------------
                                            0.7532   data required time
                                           -0.8543   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1011   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 4.8866 ns, ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]$_DFF_P_``. The data path takes 0.3623 ns over 4 points; the largest steps are 0.1893 ns at ``load_slew17878/X (sg13g2_buf_4)`` and 0.1314 ns at ``rebuffer2374/X (sg13g2_buf_8)``.

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_memory_bist.u_reset_sync.stage[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                              ...   10 clock network points left out
                                  0.0000    1.6924 ^ input external delay
         1   25.3424    0.0633    0.0362    1.7286 ^ rst_n (in)
         1   29.8420    0.0439    0.1314    1.8600 ^ rebuffer2374/X (sg13g2_buf_8)
         5   43.9068    0.0916    0.1893    2.0493 ^ load_slew17878/X (sg13g2_buf_4)
                        0.0920    0.0054    2.0547 ^ u_memory_bist.u_reset_sync.stage[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            2.0547   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3315    6.9412   library setup time
                                            6.9412   data required time
    -------------------------------------------------------------------------------------
                                            6.9412   data required time
                                           -2.0547   data arrival time
    -------------------------------------------------------------------------------------
                                            4.8866   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

=======================================  =============================================  =====  ======  ====================
Entry                                    Clocks                                         Count   Slack  Worst
=======================================  =============================================  =====  ======  ====================
``other/trst_n``                         asynchronous to tck                               13  6.2437  ``trst_n`` to ``u_tap_controller.bist_start``
``qualified/u_config_ring.shift_stage``  ring_clk to clk                                  297  5.3648  ``u_config_ring.shift_stage[171]`` to ``u_config_ring.cfg[171]``
``qualified/u_memory_bist.fail``         clk to tck                                        24  5.6908  ``u_memory_bist.fail[7]`` to ``u_tap_controller.dr_shift[2]``
``reset/ring_rst_n``                     asynchronous to clk, asynchronous to ring_clk      2  5.8954  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                          asynchronous to clk                                3  4.8866  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``   clk to tck, ring_clk to clk, tck to clk            3  6.3134  ``u_tap_controller.bist_start`` to ``u_memory_bist.u_start_sync.stage[0]``
=======================================  =============================================  =====  ======  ====================

Timing exceptions
-----------------

Endpoints that each path exception takes at slow_1p08V_125C, per mode. The 6958 in all are the run's excepted endpoints; ``func`` alone has 666.

============================  ====  =====  ====  ====================
Site                          func  shift  bist  Exception
============================  ====  =====  ====  ====================
constraints/crossings.sdc:11   299    301   299  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
constraints/crossings.sdc:12   299    301   299  ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
constraints/crossings.sdc:16     1    300     1  ``set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]``
constraints/crossings.sdc:17     1    300     1  ``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``
constraints/crossings.sdc:20     1      1     1  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
constraints/crossings.sdc:21     1      1     1  ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
constraints/crossings.sdc:25    14     14    14  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
constraints/crossings.sdc:26    14     14    14  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
constraints/crossings.sdc:34     5   2184     5  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
constraints/crossings.sdc:35     5   2184     5  ``set_false_path -hold -from [get_ports rst_n]``
constraints/crossings.sdc:39    13     13    13  ``set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]``
constraints/crossings.sdc:40    13     13    13  ``set_false_path -hold -from [get_ports trst_n]``
all                            666   5626   666
============================  ====  =====  ====  ====================

The rest of the run's 20 exceptions set constants or disable arcs, and take no endpoints of their own.

========================  =====  ====================
Site                      Modes  Setting
========================  =====  ====================
constraints/bist.sdc:9    bist   ``set_case_analysis 0 [get_ports scan_en]``
constraints/bist.sdc:10   bist   ``set_case_analysis 0 [get_ports test_mode]``
constraints/bist.sdc:12   bist   ``set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
constraints/func.sdc:10   func   ``set_case_analysis 0 [get_ports scan_en]``
constraints/func.sdc:11   func   ``set_case_analysis 0 [get_ports test_mode]``
constraints/func.sdc:13   func   ``set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
constraints/shift.sdc:10  shift  ``set_case_analysis 1 [get_ports scan_en]``
constraints/shift.sdc:11  shift  ``set_case_analysis 1 [get_ports test_mode]``
========================  =====  ====================
