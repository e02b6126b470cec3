.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_1v3

r14 at 76ae637: worst paths and exceptions
==========================================

Sign-off verdict OPEN. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.7213 ns, ``u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_`` to ``g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_``. The data path takes 5.9463 ns over 15 points; the largest steps are 1.0314 ns at ``_056603_/Y (sg13g2_a22oi_1)`` and 0.7986 ns at ``_071720_/Y (sg13g2_nand3_1)``. The clock reaches the startpoint after 1.6893 ns and the endpoint after 1.5768 ns.

::

    Startpoint: u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0523    0.0072    1.6893 ^ u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   14.9145    0.1032    0.3873    2.0765 v u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   14.8297    0.1129    0.1368    2.2133 ^ _047537_/Y (sg13g2_inv_1)
         6   24.8446    0.1406    0.1854    2.3988 v rebuffer7908/Y (sg13g2_inv_1)
                                              ...   9 data path points left out
         1    4.4986    0.1812    0.2815    7.5419 ^ _071721_/Y (sg13g2_a22oi_1)
         1    3.6956    0.0577    0.0935    7.6354 v _071722_/Y (sg13g2_inv_1)
                        0.0577    0.0002    7.6356 v g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            7.6356   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0727    0.0008    8.8495 ^ g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6313   clock uncertainty
                                  0.0626    8.6939   clock reconvergence pessimism
                                 -0.3369    8.3570   library setup time
                                            8.3570   data required time
    -------------------------------------------------------------------------------------
                                            8.3570   data required time
                                           -7.6356   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7213   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 433: slack 0.7213 ns, ``u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_`` to ``g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_``. The data path takes 5.9463 ns over 15 points; the largest steps are 1.0314 ns at ``_056603_/Y (sg13g2_a22oi_1)`` and 0.7986 ns at ``_071720_/Y (sg13g2_nand3_1)``. The clock reaches the startpoint after 1.6893 ns and the endpoint after 1.5768 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6818) has the same slack.

::

    Startpoint: u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0523    0.0072    1.6893 ^ u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   14.9145    0.1032    0.3873    2.0765 v u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   14.8297    0.1129    0.1368    2.2133 ^ _047537_/Y (sg13g2_inv_1)
         6   24.8446    0.1406    0.1854    2.3988 v rebuffer7908/Y (sg13g2_inv_1)
                                              ...   9 data path points left out
         1    4.4986    0.1812    0.2815    7.5419 ^ _071721_/Y (sg13g2_a22oi_1)
         1    3.6956    0.0577    0.0935    7.6354 v _071722_/Y (sg13g2_inv_1)
                        0.0577    0.0002    7.6356 v g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            7.6356   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0727    0.0008    8.8495 ^ g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6313   clock uncertainty
                                  0.0626    8.6939   clock reconvergence pessimism
                                 -0.3369    8.3570   library setup time
                                            8.3570   data required time
    -------------------------------------------------------------------------------------
                                            8.3570   data required time
                                           -7.6356   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7213   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.4945 ns, from ``g_channel[11].u_weight_memory.write_data[0]$_DFFE_PP_`` to ``scan_out[7]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6781) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.4667 ns, ``u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_`` to ``g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 18.8596 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.7213 ns, ``u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_`` to ``g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_``. The data path takes 5.9463 ns over 15 points; the largest steps are 1.0314 ns at ``_056603_/Y (sg13g2_a22oi_1)`` and 0.7986 ns at ``_071720_/Y (sg13g2_nand3_1)``. The clock reaches the startpoint after 1.6893 ns and the endpoint after 1.5768 ns.

::

    Startpoint: u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0523    0.0072    1.6893 ^ u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   14.9145    0.1032    0.3873    2.0765 v u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   14.8297    0.1129    0.1368    2.2133 ^ _047537_/Y (sg13g2_inv_1)
         6   24.8446    0.1406    0.1854    2.3988 v rebuffer7908/Y (sg13g2_inv_1)
                                              ...   9 data path points left out
         1    4.4986    0.1812    0.2815    7.5419 ^ _071721_/Y (sg13g2_a22oi_1)
         1    3.6956    0.0577    0.0935    7.6354 v _071722_/Y (sg13g2_inv_1)
                        0.0577    0.0002    7.6356 v g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            7.6356   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0727    0.0008    8.8495 ^ g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6313   clock uncertainty
                                  0.0626    8.6939   clock reconvergence pessimism
                                 -0.3369    8.3570   library setup time
                                            8.3570   data required time
    -------------------------------------------------------------------------------------
                                            8.3570   data required time
                                           -7.6356   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7213   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 433: slack 0.7213 ns, ``u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_`` to ``g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_``. The data path takes 5.9463 ns over 15 points; the largest steps are 1.0314 ns at ``_056603_/Y (sg13g2_a22oi_1)`` and 0.7986 ns at ``_071720_/Y (sg13g2_nand3_1)``. The clock reaches the startpoint after 1.6893 ns and the endpoint after 1.5768 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6818) has the same slack.

::

    Startpoint: u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0523    0.0072    1.6893 ^ u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   14.9145    0.1032    0.3873    2.0765 v u_frame_sequencer.sel_channel[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   14.8297    0.1129    0.1368    2.2133 ^ _047537_/Y (sg13g2_inv_1)
         6   24.8446    0.1406    0.1854    2.3988 v rebuffer7908/Y (sg13g2_inv_1)
                                              ...   9 data path points left out
         1    4.4986    0.1812    0.2815    7.5419 ^ _071721_/Y (sg13g2_a22oi_1)
         1    3.6956    0.0577    0.0935    7.6354 v _071722_/Y (sg13g2_inv_1)
                        0.0577    0.0002    7.6356 v g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            7.6356   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0727    0.0008    8.8495 ^ g_lane[1].u_lms_lane.token[1][6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6313   clock uncertainty
                                  0.0626    8.6939   clock reconvergence pessimism
                                 -0.3369    8.3570   library setup time
                                            8.3570   data required time
    -------------------------------------------------------------------------------------
                                            8.3570   data required time
                                           -7.6356   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7213   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1044 ns, ``g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_`` to ``g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_``. The data path takes 0.2914 ns over 3 points; the largest steps are 0.2082 ns at ``g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0829 ns at ``hold22170/X (sg13g2_buf_4)``. The clock reaches the startpoint after 0.6441 ns and the endpoint after 0.8906 ns.

::

    Startpoint: g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0220    0.0029    0.6441 ^ g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   60.9649    0.1355    0.2082    0.8523 v g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    4.1937    0.0183    0.0829    0.9352 v hold22170/X (sg13g2_buf_4)
                        0.0183    0.0003    0.9355 v g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                            0.9355   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0209    0.0018    0.8906 ^ g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9406   clock uncertainty
                                 -0.0170    0.9236   clock reconvergence pessimism
                                 -0.0925    0.8311   library hold time
                                            0.8311   data required time
    -------------------------------------------------------------------------------------
                                            0.8311   data required time
                                           -0.9355   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1044   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1044 ns, ``g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_`` to ``g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_``. The data path takes 0.2914 ns over 3 points; the largest steps are 0.2082 ns at ``g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0829 ns at ``hold22170/X (sg13g2_buf_4)``. The clock reaches the startpoint after 0.6441 ns and the endpoint after 0.8906 ns.

::

    Startpoint: g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0220    0.0029    0.6441 ^ g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   60.9649    0.1355    0.2082    0.8523 v g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    4.1937    0.0183    0.0829    0.9352 v hold22170/X (sg13g2_buf_4)
                        0.0183    0.0003    0.9355 v g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                            0.9355   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0209    0.0018    0.8906 ^ g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9406   clock uncertainty
                                 -0.0170    0.9236   clock reconvergence pessimism
                                 -0.0925    0.8311   library hold time
                                            0.8311   data required time
    -------------------------------------------------------------------------------------
                                            0.8311   data required time
                                           -0.9355   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1044   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1044 ns, ``g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_`` to ``g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_``. The data path takes 0.2914 ns over 3 points; the largest steps are 0.2082 ns at ``g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)`` and 0.0829 ns at ``hold22170/X (sg13g2_buf_4)``. The clock reaches the startpoint after 0.6441 ns and the endpoint after 0.8906 ns.

::

    Startpoint: g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0220    0.0029    0.6441 ^ g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   60.9649    0.1355    0.2082    0.8523 v g_channel[7].u_weight_memory.rd_data[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    4.1937    0.0183    0.0829    0.9352 v hold22170/X (sg13g2_buf_4)
                        0.0183    0.0003    0.9355 v g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                            0.9355   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0209    0.0018    0.8906 ^ g_channel[7].u_weight_memory.write_data[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9406   clock uncertainty
                                 -0.0170    0.9236   clock reconvergence pessimism
                                 -0.0925    0.8311   library hold time
                                            0.8311   data required time
    -------------------------------------------------------------------------------------
                                            0.8311   data required time
                                           -0.9355   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1044   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 2.3484 ns, ``u_tap_controller.trim_tone_select[1]$_DFFE_NP_`` to ``u_trim_readback.snapshot[5]$_DFFE_PP_``. The data path takes 4.4920 ns over 10 points; the largest steps are 1.1284 ns at ``_063132_/Y (sg13g2_nand4_1)`` and 0.5698 ns at ``_063027_/Y (sg13g2_nand3_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[1]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0358    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[1]$_DFFE_NP_/CLK (sg13g2_dfrbpq_1)
         2    8.2023    0.0669    0.2983    0.2983 ^ u_tap_controller.trim_tone_select[1]$_DFFE_NP_/Q (sg13g2_dfrbpq_1)
         6  196.4585    0.6286    0.5110    0.8093 ^ rebuffer4382/X (sg13g2_buf_2)
         4   15.7432    0.2269    0.4344    1.2437 v _054231_/Y (sg13g2_inv_1)
                                              ...   4 data path points left out
         1    4.7926    0.2445    0.3717    4.0543 ^ _063133_/Y (sg13g2_a22oi_1)
         1   66.0648    0.3574    0.4273    4.4816 v _063134_/Y (sg13g2_inv_1)
                        0.3578    0.0105    4.4920 v u_trim_readback.snapshot[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                                            4.4920   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.4323    6.8404   library setup time
                                            6.8404   data required time
    -------------------------------------------------------------------------------------
                                            6.8404   data required time
                                           -4.4920   data arrival time
    -------------------------------------------------------------------------------------
                                            2.3484   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  6.1176  ``trst_n`` to ``u_tap_controller.instruction[3]``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.3764  ``u_config_ring.shift_stage[49]`` to ``u_config_ring.cfg[49]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24    none  no endpoint's worst path is one of these crossings
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  2.3484  ``u_tap_controller.trim_tone_select[1]`` to ``u_trim_readback.snapshot[5]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  5.6114  ``u_trim_readback.snapshot[11]`` to ``u_tap_controller.dr_shift[15]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  6.0829  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.9761  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.5010  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  6.2006  ``u_trim_readback.acknowledge`` to ``u_tap_controller.u_acknowledge_sync.stage[0]``
===============================================  =============================================  =====  ======  ====================

Timing exceptions
-----------------

Endpoints that each path exception takes at slow_1p08V_125C, per mode. The 7344 in all are the run's excepted endpoints; ``func`` alone has 794.

==========================================  ====  =====  ====  ====================
Site                                        func  shift  bist  Exception
==========================================  ====  =====  ====  ====================
build/1.3/src/constraints/crossings.sdc:11   299    301   299  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.3/src/constraints/crossings.sdc:12   299    301   299  ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.3/src/constraints/crossings.sdc:16     1    300     1  ``set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.3/src/constraints/crossings.sdc:17     1    300     1  ``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.3/src/constraints/crossings.sdc:22    37     37    37  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
build/1.3/src/constraints/crossings.sdc:23    37     37    37  ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
build/1.3/src/constraints/crossings.sdc:28    38     38    38  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
build/1.3/src/constraints/crossings.sdc:29    38     38    38  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
build/1.3/src/constraints/crossings.sdc:37     5   2185     5  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
build/1.3/src/constraints/crossings.sdc:38     5   2185     5  ``set_false_path -hold -from [get_ports rst_n]``
build/1.3/src/constraints/crossings.sdc:42    17     17    17  ``set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]``
build/1.3/src/constraints/crossings.sdc:43    17     17    17  ``set_false_path -hold -from [get_ports trst_n]``
all                                          794   5756   794
==========================================  ====  =====  ====  ====================

The rest of the run's 22 exceptions set constants or disable arcs, and take no endpoints of their own.

======================================  =====  ====================
Site                                    Modes  Setting
======================================  =====  ====================
build/1.3/src/constraints/bist.sdc:9    bist   ``set_case_analysis 0 [get_ports scan_en]``
build/1.3/src/constraints/bist.sdc:10   bist   ``set_case_analysis 0 [get_ports test_mode]``
build/1.3/src/constraints/bist.sdc:12   bist   ``set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.3/src/constraints/bist.sdc:17   bist   ``set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]``
build/1.3/src/constraints/func.sdc:10   func   ``set_case_analysis 0 [get_ports scan_en]``
build/1.3/src/constraints/func.sdc:11   func   ``set_case_analysis 0 [get_ports test_mode]``
build/1.3/src/constraints/func.sdc:13   func   ``set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.3/src/constraints/func.sdc:18   func   ``set_case_analysis 0 [get_pins spare_bank_*_flop_*/Q]``
build/1.3/src/constraints/shift.sdc:10  shift  ``set_case_analysis 1 [get_ports scan_en]``
build/1.3/src/constraints/shift.sdc:11  shift  ``set_case_analysis 1 [get_ports test_mode]``
======================================  =====  ====================
