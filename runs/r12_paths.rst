.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_1v2

r12 at ddede0c: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.8289 ns, ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.product_i[25]$_DFF_P_``. The data path takes 5.8557 ns over 37 points; the largest steps are 0.4319 ns at ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)`` and 0.3044 ns at ``_061594_/X (sg13g2_or2_2)``. The clock reaches the startpoint after 1.8307 ns and the endpoint after 1.6711 ns.

::

    Startpoint: g_lane[0].u_lms_lane.reference[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.product_i[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0663    0.0012    1.8307 ^ g_lane[0].u_lms_lane.reference[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         5   23.2313    0.1020    0.4319    2.2626 v g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         3   15.0964    0.0760    0.0995    2.3621 ^ _048503_/Y (sg13g2_nand2_2)
         3   14.3221    0.0939    0.1171    2.4792 v _061582_/Y (sg13g2_nand2b_2)
                                              ...   31 data path points left out
         1    7.2872    0.0704    0.1004    7.5124 v _088838_/Y (sg13g2_a21oi_2)
         1    5.6204    0.0950    0.1736    7.6860 v _088839_/Y (sg13g2_xnor2_1)
                        0.0950    0.0004    7.6864 v g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.6864   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0681    0.0010    8.9438 ^ g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7256   clock uncertainty
                                  0.1385    8.8641   clock reconvergence pessimism
                                 -0.3488    8.5153   library setup time
                                            8.5153   data required time
    -------------------------------------------------------------------------------------
                                            8.5153   data required time
                                           -7.6864   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8289   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 444: slack 0.8289 ns, ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.product_i[25]$_DFF_P_``. The data path takes 5.8557 ns over 37 points; the largest steps are 0.4319 ns at ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)`` and 0.3044 ns at ``_061594_/X (sg13g2_or2_2)``. The clock reaches the startpoint after 1.8307 ns and the endpoint after 1.6711 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6753) has the same slack.

::

    Startpoint: g_lane[0].u_lms_lane.reference[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.product_i[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0663    0.0012    1.8307 ^ g_lane[0].u_lms_lane.reference[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         5   23.2313    0.1020    0.4319    2.2626 v g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         3   15.0964    0.0760    0.0995    2.3621 ^ _048503_/Y (sg13g2_nand2_2)
         3   14.3221    0.0939    0.1171    2.4792 v _061582_/Y (sg13g2_nand2b_2)
                                              ...   31 data path points left out
         1    7.2872    0.0704    0.1004    7.5124 v _088838_/Y (sg13g2_a21oi_2)
         1    5.6204    0.0950    0.1736    7.6860 v _088839_/Y (sg13g2_xnor2_1)
                        0.0950    0.0004    7.6864 v g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.6864   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0681    0.0010    8.9438 ^ g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7256   clock uncertainty
                                  0.1385    8.8641   clock reconvergence pessimism
                                 -0.3488    8.5153   library setup time
                                            8.5153   data required time
    -------------------------------------------------------------------------------------
                                            8.5153   data required time
                                           -7.6864   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8289   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.6456 ns, from ``g_channel[11].u_weight_memory.write_data[0]$_DFFE_PP_`` to ``scan_out[7]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6781) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.5746 ns, ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.product_i[25]$_DFF_P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 19.0708 ns, ``scan_in[6]`` to ``g_lane[1].u_lms_lane.rounded_i[16]$_DFF_P_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.8289 ns, ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.product_i[25]$_DFF_P_``. The data path takes 5.8557 ns over 37 points; the largest steps are 0.4319 ns at ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)`` and 0.3044 ns at ``_061594_/X (sg13g2_or2_2)``. The clock reaches the startpoint after 1.8307 ns and the endpoint after 1.6711 ns.

::

    Startpoint: g_lane[0].u_lms_lane.reference[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.product_i[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0663    0.0012    1.8307 ^ g_lane[0].u_lms_lane.reference[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         5   23.2313    0.1020    0.4319    2.2626 v g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         3   15.0964    0.0760    0.0995    2.3621 ^ _048503_/Y (sg13g2_nand2_2)
         3   14.3221    0.0939    0.1171    2.4792 v _061582_/Y (sg13g2_nand2b_2)
                                              ...   31 data path points left out
         1    7.2872    0.0704    0.1004    7.5124 v _088838_/Y (sg13g2_a21oi_2)
         1    5.6204    0.0950    0.1736    7.6860 v _088839_/Y (sg13g2_xnor2_1)
                        0.0950    0.0004    7.6864 v g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.6864   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0681    0.0010    8.9438 ^ g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7256   clock uncertainty
                                  0.1385    8.8641   clock reconvergence pessimism
                                 -0.3488    8.5153   library setup time
                                            8.5153   data required time
    -------------------------------------------------------------------------------------
                                            8.5153   data required time
                                           -7.6864   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8289   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 444: slack 0.8289 ns, ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_`` to ``g_lane[0].u_lms_lane.product_i[25]$_DFF_P_``. The data path takes 5.8557 ns over 37 points; the largest steps are 0.4319 ns at ``g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)`` and 0.3044 ns at ``_061594_/X (sg13g2_or2_2)``. The clock reaches the startpoint after 1.8307 ns and the endpoint after 1.6711 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6753) has the same slack.

::

    Startpoint: g_lane[0].u_lms_lane.reference[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[0].u_lms_lane.product_i[25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0663    0.0012    1.8307 ^ g_lane[0].u_lms_lane.reference[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         5   23.2313    0.1020    0.4319    2.2626 v g_lane[0].u_lms_lane.reference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         3   15.0964    0.0760    0.0995    2.3621 ^ _048503_/Y (sg13g2_nand2_2)
         3   14.3221    0.0939    0.1171    2.4792 v _061582_/Y (sg13g2_nand2b_2)
                                              ...   31 data path points left out
         1    7.2872    0.0704    0.1004    7.5124 v _088838_/Y (sg13g2_a21oi_2)
         1    5.6204    0.0950    0.1736    7.6860 v _088839_/Y (sg13g2_xnor2_1)
                        0.0950    0.0004    7.6864 v g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            7.6864   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0681    0.0010    8.9438 ^ g_lane[0].u_lms_lane.product_i[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2182    8.7256   clock uncertainty
                                  0.1385    8.8641   clock reconvergence pessimism
                                 -0.3488    8.5153   library setup time
                                            8.5153   data required time
    -------------------------------------------------------------------------------------
                                            8.5153   data required time
                                           -7.6864   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8289   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.1109 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1405 ns over 3 points; the largest steps are 0.1046 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0358 ns at ``hold22247/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.2454 ns and the endpoint after 0.2713 ns.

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
                        0.0162    0.0011    0.2454 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    4.0691    0.0156    0.1046    0.3500 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.7495    0.0110    0.0358    0.3858 v hold22247/X (sg13g2_buf_1)
                        0.0110    0.0001    0.3859 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3859   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0162    0.0013    0.2713 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3213   clock uncertainty
                                 -0.0257    0.2956   clock reconvergence pessimism
                                 -0.0206    0.2750   library hold time
                                            0.2750   data required time
    -------------------------------------------------------------------------------------
                                            0.2750   data required time
                                           -0.3859   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1109   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.1109 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1405 ns over 3 points; the largest steps are 0.1046 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0358 ns at ``hold22247/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.2454 ns and the endpoint after 0.2713 ns.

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
                        0.0162    0.0011    0.2454 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    4.0691    0.0156    0.1046    0.3500 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.7495    0.0110    0.0358    0.3858 v hold22247/X (sg13g2_buf_1)
                        0.0110    0.0001    0.3859 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3859   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0162    0.0013    0.2713 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3213   clock uncertainty
                                 -0.0257    0.2956   clock reconvergence pessimism
                                 -0.0206    0.2750   library hold time
                                            0.2750   data required time
    -------------------------------------------------------------------------------------
                                            0.2750   data required time
                                           -0.3859   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1109   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.1109 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1405 ns over 3 points; the largest steps are 0.1046 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0358 ns at ``hold22247/X (sg13g2_buf_1)``. The clock reaches the startpoint after 0.2454 ns and the endpoint after 0.2713 ns.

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
                        0.0162    0.0011    0.2454 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    4.0691    0.0156    0.1046    0.3500 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
         1    1.7495    0.0110    0.0358    0.3858 v hold22247/X (sg13g2_buf_1)
                        0.0110    0.0001    0.3859 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3859   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0162    0.0013    0.2713 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3213   clock uncertainty
                                 -0.0257    0.2956   clock reconvergence pessimism
                                 -0.0206    0.2750   library hold time
                                            0.2750   data required time
    -------------------------------------------------------------------------------------
                                            0.2750   data required time
                                           -0.3859   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1109   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 2.8337 ns, ``u_tap_controller.trim_tone_select[2]$_DFFE_NP_`` to ``u_trim_readback.snapshot[5]$_DFFE_PP_``. The data path takes 4.0999 ns over 9 points; the largest steps are 1.4403 ns at ``_067717_/Y (sg13g2_nand4_1)`` and 0.6070 ns at ``_056424_/X (sg13g2_or3_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[2]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0334    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/CLK (sg13g2_dfrbpq_2)
         3   81.6901    0.2656    0.4701    0.4701 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/Q (sg13g2_dfrbpq_2)
         8   37.0844    0.2422    0.3640    0.8340 ^ rebuffer4332/X (sg13g2_buf_1)
         6   83.6701    0.5308    0.6070    1.4410 ^ _056424_/X (sg13g2_or3_1)
                                              ...   3 data path points left out
         1    3.4806    0.2806    0.3946    3.9919 ^ _067718_/Y (sg13g2_a22oi_1)
         1    3.0077    0.0712    0.1079    4.0998 v _067719_/Y (sg13g2_inv_1)
                        0.0712    0.0001    4.0999 v u_trim_readback.snapshot[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                                            4.0999   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3391    6.9336   library setup time
                                            6.9336   data required time
    -------------------------------------------------------------------------------------
                                            6.9336   data required time
                                           -4.0999   data arrival time
    -------------------------------------------------------------------------------------
                                            2.8337   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  5.9868  ``trst_n`` to ``u_tap_controller.trim_word_flag``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.4429  ``u_config_ring.shift_stage[32]`` to ``u_config_ring.cfg[32]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24  5.6621  ``u_memory_bist.fail[9]`` to ``u_tap_controller.dr_shift[2]``
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  2.8337  ``u_tap_controller.trim_tone_select[2]`` to ``u_trim_readback.snapshot[5]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  5.8519  ``u_trim_readback.snapshot[3]`` to ``u_tap_controller.dr_shift[7]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  6.1328  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.8343  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.4325  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  6.5017  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
===============================================  =============================================  =====  ======  ====================

Timing exceptions
-----------------

Endpoints that each path exception takes at slow_1p08V_125C, per mode. The 7344 in all are the run's excepted endpoints; ``func`` alone has 794.

==========================================  ====  =====  ====  ====================
Site                                        func  shift  bist  Exception
==========================================  ====  =====  ====  ====================
build/1.2/src/constraints/crossings.sdc:11   299    301   299  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.2/src/constraints/crossings.sdc:12   299    301   299  ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
build/1.2/src/constraints/crossings.sdc:16     1    300     1  ``set_max_delay [expr {$ring_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.2/src/constraints/crossings.sdc:17     1    300     1  ``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``
build/1.2/src/constraints/crossings.sdc:22    37     37    37  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
build/1.2/src/constraints/crossings.sdc:23    37     37    37  ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
build/1.2/src/constraints/crossings.sdc:28    38     38    38  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
build/1.2/src/constraints/crossings.sdc:29    38     38    38  ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
build/1.2/src/constraints/crossings.sdc:37     5   2185     5  ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
build/1.2/src/constraints/crossings.sdc:38     5   2185     5  ``set_false_path -hold -from [get_ports rst_n]``
build/1.2/src/constraints/crossings.sdc:42    17     17    17  ``set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports trst_n]``
build/1.2/src/constraints/crossings.sdc:43    17     17    17  ``set_false_path -hold -from [get_ports trst_n]``
all                                          794   5756   794
==========================================  ====  =====  ====  ====================

The rest of the run's 20 exceptions set constants or disable arcs, and take no endpoints of their own.

======================================  =====  ====================
Site                                    Modes  Setting
======================================  =====  ====================
build/1.2/src/constraints/bist.sdc:9    bist   ``set_case_analysis 0 [get_ports scan_en]``
build/1.2/src/constraints/bist.sdc:10   bist   ``set_case_analysis 0 [get_ports test_mode]``
build/1.2/src/constraints/bist.sdc:12   bist   ``set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.2/src/constraints/func.sdc:10   func   ``set_case_analysis 0 [get_ports scan_en]``
build/1.2/src/constraints/func.sdc:11   func   ``set_case_analysis 0 [get_ports test_mode]``
build/1.2/src/constraints/func.sdc:13   func   ``set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name =~ *_BIST_EN"]``
build/1.2/src/constraints/shift.sdc:10  shift  ``set_case_analysis 1 [get_ports scan_en]``
build/1.2/src/constraints/shift.sdc:11  shift  ``set_case_analysis 1 [get_ports test_mode]``
======================================  =====  ====================
