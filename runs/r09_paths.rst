.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_1v1

r09 at 7a55534: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.7159 ns, ``u_frequency_loop.trim[224]$_DFFE_PP0P_`` to ``u_nco_bank.inc[7][31]$_DFFE_PP0P_``. The data path takes 5.8744 ns over 38 points; the largest steps are 0.4718 ns at ``u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2696 ns at ``_065031_/Y (sg13g2_a22oi_1)``. The clock reaches the startpoint after 1.7621 ns and the endpoint after 1.5985 ns.

::

    Startpoint: u_frequency_loop.trim[224]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[7][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0879    0.0039    1.7621 ^ u_frequency_loop.trim[224]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         5   28.7617    0.1652    0.4718    2.2338 v u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2   10.6571    0.1033    0.1434    2.3773 ^ _050422_/Y (sg13g2_nand2_1)
         2   11.0717    0.1363    0.1860    2.5633 v _050430_/Y (sg13g2_a21oi_1)
                                              ...   32 data path points left out
         1    3.6337    0.1040    0.1749    7.5172 ^ _083774_/Y (sg13g2_xnor2_1)
         1    3.9084    0.1030    0.1190    7.6362 v _083779_/Y (sg13g2_o21ai_1)
                        0.1030    0.0003    7.6365 v u_nco_bank.inc[7][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.6365   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0872    0.0022    8.8712 ^ u_nco_bank.inc[7][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6530   clock uncertainty
                                  0.0465    8.6996   clock reconvergence pessimism
                                 -0.3472    8.3524   library setup time
                                            8.3524   data required time
    -------------------------------------------------------------------------------------
                                            8.3524   data required time
                                           -7.6365   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7159   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 566: slack 0.7159 ns, ``u_frequency_loop.trim[224]$_DFFE_PP0P_`` to ``u_nco_bank.inc[7][31]$_DFFE_PP0P_``. The data path takes 5.8744 ns over 38 points; the largest steps are 0.4718 ns at ``u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2696 ns at ``_065031_/Y (sg13g2_a22oi_1)``. The clock reaches the startpoint after 1.7621 ns and the endpoint after 1.5985 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6744) has the same slack.

::

    Startpoint: u_frequency_loop.trim[224]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[7][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0879    0.0039    1.7621 ^ u_frequency_loop.trim[224]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         5   28.7617    0.1652    0.4718    2.2338 v u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2   10.6571    0.1033    0.1434    2.3773 ^ _050422_/Y (sg13g2_nand2_1)
         2   11.0717    0.1363    0.1860    2.5633 v _050430_/Y (sg13g2_a21oi_1)
                                              ...   32 data path points left out
         1    3.6337    0.1040    0.1749    7.5172 ^ _083774_/Y (sg13g2_xnor2_1)
         1    3.9084    0.1030    0.1190    7.6362 v _083779_/Y (sg13g2_o21ai_1)
                        0.1030    0.0003    7.6365 v u_nco_bank.inc[7][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.6365   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0872    0.0022    8.8712 ^ u_nco_bank.inc[7][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6530   clock uncertainty
                                  0.0465    8.6996   clock reconvergence pessimism
                                 -0.3472    8.3524   library setup time
                                            8.3524   data required time
    -------------------------------------------------------------------------------------
                                            8.3524   data required time
                                           -7.6365   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7159   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.4030 ns, from ``g_channel[11].u_weight_memory.write_data[0]$_DFFE_PP_`` to ``scan_out[7]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6772) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.4615 ns, ``u_frequency_loop.trim[224]$_DFFE_PP0P_`` to ``u_nco_bank.inc[7][31]$_DFFE_PP0P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 18.8541 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.7159 ns, ``u_frequency_loop.trim[224]$_DFFE_PP0P_`` to ``u_nco_bank.inc[7][31]$_DFFE_PP0P_``. The data path takes 5.8744 ns over 38 points; the largest steps are 0.4718 ns at ``u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2696 ns at ``_065031_/Y (sg13g2_a22oi_1)``. The clock reaches the startpoint after 1.7621 ns and the endpoint after 1.5985 ns.

::

    Startpoint: u_frequency_loop.trim[224]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[7][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0879    0.0039    1.7621 ^ u_frequency_loop.trim[224]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         5   28.7617    0.1652    0.4718    2.2338 v u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2   10.6571    0.1033    0.1434    2.3773 ^ _050422_/Y (sg13g2_nand2_1)
         2   11.0717    0.1363    0.1860    2.5633 v _050430_/Y (sg13g2_a21oi_1)
                                              ...   32 data path points left out
         1    3.6337    0.1040    0.1749    7.5172 ^ _083774_/Y (sg13g2_xnor2_1)
         1    3.9084    0.1030    0.1190    7.6362 v _083779_/Y (sg13g2_o21ai_1)
                        0.1030    0.0003    7.6365 v u_nco_bank.inc[7][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.6365   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0872    0.0022    8.8712 ^ u_nco_bank.inc[7][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6530   clock uncertainty
                                  0.0465    8.6996   clock reconvergence pessimism
                                 -0.3472    8.3524   library setup time
                                            8.3524   data required time
    -------------------------------------------------------------------------------------
                                            8.3524   data required time
                                           -7.6365   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7159   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 566: slack 0.7159 ns, ``u_frequency_loop.trim[224]$_DFFE_PP0P_`` to ``u_nco_bank.inc[7][31]$_DFFE_PP0P_``. The data path takes 5.8744 ns over 38 points; the largest steps are 0.4718 ns at ``u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2696 ns at ``_065031_/Y (sg13g2_a22oi_1)``. The clock reaches the startpoint after 1.7621 ns and the endpoint after 1.5985 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6744) has the same slack.

::

    Startpoint: u_frequency_loop.trim[224]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[7][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0879    0.0039    1.7621 ^ u_frequency_loop.trim[224]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         5   28.7617    0.1652    0.4718    2.2338 v u_frequency_loop.trim[224]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2   10.6571    0.1033    0.1434    2.3773 ^ _050422_/Y (sg13g2_nand2_1)
         2   11.0717    0.1363    0.1860    2.5633 v _050430_/Y (sg13g2_a21oi_1)
                                              ...   32 data path points left out
         1    3.6337    0.1040    0.1749    7.5172 ^ _083774_/Y (sg13g2_xnor2_1)
         1    3.9084    0.1030    0.1190    7.6362 v _083779_/Y (sg13g2_o21ai_1)
                        0.1030    0.0003    7.6365 v u_nco_bank.inc[7][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.6365   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0872    0.0022    8.8712 ^ u_nco_bank.inc[7][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6530   clock uncertainty
                                  0.0465    8.6996   clock reconvergence pessimism
                                 -0.3472    8.3524   library setup time
                                            8.3524   data required time
    -------------------------------------------------------------------------------------
                                            8.3524   data required time
                                           -7.6365   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7159   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1010 ns, ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_`` to ``g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_``. The data path takes 0.2092 ns over 3 points; the largest steps are 0.1541 ns at ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0550 ns at ``hold20879/X (sg13g2_buf_2)``. The clock reaches the startpoint after 0.7022 ns and the endpoint after 0.8699 ns.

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
                        0.0329    0.0018    0.7022 ^ g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   18.3947    0.0511    0.1541    0.8563 v g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    3.8003    0.0147    0.0550    0.9113 v hold20879/X (sg13g2_buf_2)
                        0.0147    0.0001    0.9114 v g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.9114   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0340    0.0020    0.8699 ^ g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9199   clock uncertainty
                                 -0.0199    0.9000   clock reconvergence pessimism
                                 -0.0896    0.8104   library hold time
                                            0.8104   data required time
    -------------------------------------------------------------------------------------
                                            0.8104   data required time
                                           -0.9114   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1010   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1010 ns, ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_`` to ``g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_``. The data path takes 0.2092 ns over 3 points; the largest steps are 0.1541 ns at ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0550 ns at ``hold20879/X (sg13g2_buf_2)``. The clock reaches the startpoint after 0.7022 ns and the endpoint after 0.8699 ns.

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
                        0.0329    0.0018    0.7022 ^ g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   18.3947    0.0511    0.1541    0.8563 v g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    3.8003    0.0147    0.0550    0.9113 v hold20879/X (sg13g2_buf_2)
                        0.0147    0.0001    0.9114 v g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.9114   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0340    0.0020    0.8699 ^ g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9199   clock uncertainty
                                 -0.0199    0.9000   clock reconvergence pessimism
                                 -0.0896    0.8104   library hold time
                                            0.8104   data required time
    -------------------------------------------------------------------------------------
                                            0.8104   data required time
                                           -0.9114   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1010   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1010 ns, ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_`` to ``g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_``. The data path takes 0.2092 ns over 3 points; the largest steps are 0.1541 ns at ``g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0550 ns at ``hold20879/X (sg13g2_buf_2)``. The clock reaches the startpoint after 0.7022 ns and the endpoint after 0.8699 ns.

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
                        0.0329    0.0018    0.7022 ^ g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3   18.3947    0.0511    0.1541    0.8563 v g_channel[1].u_weight_memory.bist_read_enable$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    3.8003    0.0147    0.0550    0.9113 v hold20879/X (sg13g2_buf_2)
                        0.0147    0.0001    0.9114 v g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.9114   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   8 clock network points left out
                        0.0340    0.0020    0.8699 ^ g_channel[0].u_weight_memory.expect_stage[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9199   clock uncertainty
                                 -0.0199    0.9000   clock reconvergence pessimism
                                 -0.0896    0.8104   library hold time
                                            0.8104   data required time
    -------------------------------------------------------------------------------------
                                            0.8104   data required time
                                           -0.9114   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1010   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 2.2421 ns, ``u_tap_controller.trim_tone_select[0]$_DFFE_NP_`` to ``u_trim_readback.snapshot[24]$_DFFE_PP_``. The data path takes 4.7053 ns over 12 points; the largest steps are 1.0508 ns at ``u_tap_controller.trim_tone_select[0]$_DFFE_NP_/Q (sg13g2_dfrbpq_1)`` and 0.6597 ns at ``eco11__064014_/Y (sg13g2_nand4_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[0]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[24]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0438    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[0]$_DFFE_NP_/CLK (sg13g2_dfrbpq_1)
         7  179.6131    1.1277    1.0508    1.0508 ^ u_tap_controller.trim_tone_select[0]$_DFFE_NP_/Q (sg13g2_dfrbpq_1)
         4   27.8181    0.3810    0.6247    1.6755 v eco11__054360_/Y (sg13g2_inv_1)
         1   28.4857    0.3775    0.3666    2.0420 ^ eco11__054576_/Y (sg13g2_nand3_1)
                                              ...   6 data path points left out
         1   10.9574    0.2984    0.3792    4.5607 ^ eco11__064015_/Y (sg13g2_a22oi_1)
         1    6.9850    0.0930    0.1441    4.7048 v eco11__064016_/Y (sg13g2_inv_1)
                        0.0930    0.0005    4.7053 v u_trim_readback.snapshot[24]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            4.7053   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3253    6.9474   library setup time
                                            6.9474   data required time
    -------------------------------------------------------------------------------------
                                            6.9474   data required time
                                           -4.7053   data arrival time
    -------------------------------------------------------------------------------------
                                            2.2421   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  6.2042  ``trst_n`` to ``u_tap_controller.bist_start``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.3587  ``u_config_ring.shift_stage[171]`` to ``u_config_ring.cfg[171]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24    none  no endpoint's worst path is one of these crossings
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  2.2421  ``u_tap_controller.trim_tone_select[0]`` to ``u_trim_readback.snapshot[24]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  3.7670  ``u_trim_readback.good`` to ``u_tap_controller.dr_shift[31]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  5.8889  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.8706  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.3094  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  5.5433  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
===============================================  =============================================  =====  ======  ====================

Timing exceptions
-----------------

Endpoints that each path exception takes at slow_1p08V_125C, per mode. The 7344 in all are the run's excepted endpoints; ``func`` alone has 794.

==========================================  ====  =====  ====  ====================
Site                                        func  shift  bist  Exception
==========================================  ====  =====  ====  ====================
build/1.1/src/constraints/crossings.sdc:11   299    301   299  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.1/src/constraints/crossings.sdc:12   299    301   299  ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.1/src/constraints/crossings.sdc:16     1    300     1  ``set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.1/src/constraints/crossings.sdc:17     1    300     1  ``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.1/src/constraints/crossings.sdc:22    37     37    37  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
build/1.1/src/constraints/crossings.sdc:23    37     37    37  ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
build/1.1/src/constraints/crossings.sdc:28    38     38    38  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
build/1.1/src/constraints/crossings.sdc:29    38     38    38  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
build/1.1/src/constraints/crossings.sdc:37     5   2185     5  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
build/1.1/src/constraints/crossings.sdc:38     5   2185     5  ``set_false_path -hold -from [get_ports rst_n]``
build/1.1/src/constraints/crossings.sdc:42    17     17    17  ``set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]``
build/1.1/src/constraints/crossings.sdc:43    17     17    17  ``set_false_path -hold -from [get_ports trst_n]``
all                                          794   5756   794
==========================================  ====  =====  ====  ====================

The rest of the run's 20 exceptions set constants or disable arcs, and take no endpoints of their own.

======================================  =====  ====================
Site                                    Modes  Setting
======================================  =====  ====================
build/1.1/src/constraints/bist.sdc:9    bist   ``set_case_analysis 0 [get_ports scan_en]``
build/1.1/src/constraints/bist.sdc:10   bist   ``set_case_analysis 0 [get_ports test_mode]``
build/1.1/src/constraints/bist.sdc:12   bist   ``set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.1/src/constraints/func.sdc:10   func   ``set_case_analysis 0 [get_ports scan_en]``
build/1.1/src/constraints/func.sdc:11   func   ``set_case_analysis 0 [get_ports test_mode]``
build/1.1/src/constraints/func.sdc:13   func   ``set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.1/src/constraints/shift.sdc:10  shift  ``set_case_analysis 1 [get_ports scan_en]``
build/1.1/src/constraints/shift.sdc:11  shift  ``set_case_analysis 1 [get_ports test_mode]``
======================================  =====  ====================
