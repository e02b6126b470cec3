.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_sp

r28 at e6b3cf6: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.1675 ns, ``u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_`` to ``u_nco_bank.held_phase[13]$_DFFE_PP_``. The data path takes 6.4015 ns over 32 points; the largest steps are 0.5516 ns at ``rebuffer15948/Y (sg13g2_inv_1)`` and 0.5211 ns at ``rebuffer6371/X (sg13g2_buf_1)``. The clock reaches the startpoint after 1.8382 ns and the endpoint after 1.6467 ns.

::

    Startpoint: u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.held_phase[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0430    0.0037    1.8382 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         8   28.5380    0.1968    0.4480    2.2862 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2    7.6569    0.0804    0.1302    2.4163 v _052844_/Y (sg13g2_nor2_1)
         5   26.2867    0.1802    0.1857    2.6020 ^ _052857_/Y (sg13g2_nand2_1)
                                              ...   26 data path points left out
         1    3.1635    0.1161    0.1267    8.1465 ^ remap13103/Y (sg13g2_a22oi_1)
         1    6.7851    0.0593    0.0927    8.2392 v _083168_/Y (sg13g2_inv_1)
                        0.0593    0.0005    8.2397 v u_nco_bank.held_phase[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            8.2397   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0567    0.0038    8.9194 ^ u_nco_bank.held_phase[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7012   clock uncertainty
                                  0.0490    8.7502   clock reconvergence pessimism
                                 -0.3430    8.4072   library setup time
                                            8.4072   data required time
    -------------------------------------------------------------------------------------
                                            8.4072   data required time
                                           -8.2397   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1675   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 452: slack 0.1675 ns, ``u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_`` to ``u_nco_bank.held_phase[13]$_DFFE_PP_``. The data path takes 6.4015 ns over 32 points; the largest steps are 0.5516 ns at ``rebuffer15948/Y (sg13g2_inv_1)`` and 0.5211 ns at ``rebuffer6371/X (sg13g2_buf_1)``. The clock reaches the startpoint after 1.8382 ns and the endpoint after 1.6467 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6111) has the same slack.

::

    Startpoint: u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.held_phase[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0430    0.0037    1.8382 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         8   28.5380    0.1968    0.4480    2.2862 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2    7.6569    0.0804    0.1302    2.4163 v _052844_/Y (sg13g2_nor2_1)
         5   26.2867    0.1802    0.1857    2.6020 ^ _052857_/Y (sg13g2_nand2_1)
                                              ...   26 data path points left out
         1    3.1635    0.1161    0.1267    8.1465 ^ remap13103/Y (sg13g2_a22oi_1)
         1    6.7851    0.0593    0.0927    8.2392 v _083168_/Y (sg13g2_inv_1)
                        0.0593    0.0005    8.2397 v u_nco_bank.held_phase[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            8.2397   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0567    0.0038    8.9194 ^ u_nco_bank.held_phase[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7012   clock uncertainty
                                  0.0490    8.7502   clock reconvergence pessimism
                                 -0.3430    8.4072   library setup time
                                            8.4072   data required time
    -------------------------------------------------------------------------------------
                                            8.4072   data required time
                                           -8.2397   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1675   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.5480 ns, from ``g_lane[1].u_lms_lane.token[9][7]$_DFF_P_`` to ``scan_out[5]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6150) stands in for it, with the slack, endpoint and startpoint but no points: slack 31.9131 ns, ``u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_`` to ``u_nco_bank.held_phase[13]$_DFFE_PP_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 19.1207 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.1675 ns, ``u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_`` to ``u_nco_bank.held_phase[13]$_DFFE_PP_``. The data path takes 6.4015 ns over 32 points; the largest steps are 0.5516 ns at ``rebuffer15948/Y (sg13g2_inv_1)`` and 0.5211 ns at ``rebuffer6371/X (sg13g2_buf_1)``. The clock reaches the startpoint after 1.8382 ns and the endpoint after 1.6467 ns.

::

    Startpoint: u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.held_phase[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0430    0.0037    1.8382 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         8   28.5380    0.1968    0.4480    2.2862 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2    7.6569    0.0804    0.1302    2.4163 v _052844_/Y (sg13g2_nor2_1)
         5   26.2867    0.1802    0.1857    2.6020 ^ _052857_/Y (sg13g2_nand2_1)
                                              ...   26 data path points left out
         1    3.1635    0.1161    0.1267    8.1465 ^ remap13103/Y (sg13g2_a22oi_1)
         1    6.7851    0.0593    0.0927    8.2392 v _083168_/Y (sg13g2_inv_1)
                        0.0593    0.0005    8.2397 v u_nco_bank.held_phase[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            8.2397   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0567    0.0038    8.9194 ^ u_nco_bank.held_phase[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7012   clock uncertainty
                                  0.0490    8.7502   clock reconvergence pessimism
                                 -0.3430    8.4072   library setup time
                                            8.4072   data required time
    -------------------------------------------------------------------------------------
                                            8.4072   data required time
                                           -8.2397   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1675   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 452: slack 0.1675 ns, ``u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_`` to ``u_nco_bank.held_phase[13]$_DFFE_PP_``. The data path takes 6.4015 ns over 32 points; the largest steps are 0.5516 ns at ``rebuffer15948/Y (sg13g2_inv_1)`` and 0.5211 ns at ``rebuffer6371/X (sg13g2_buf_1)``. The clock reaches the startpoint after 1.8382 ns and the endpoint after 1.6467 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6111) has the same slack.

::

    Startpoint: u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.held_phase[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0430    0.0037    1.8382 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         8   28.5380    0.1968    0.4480    2.2862 ^ u_frame_sequencer.sample_tone[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         2    7.6569    0.0804    0.1302    2.4163 v _052844_/Y (sg13g2_nor2_1)
         5   26.2867    0.1802    0.1857    2.6020 ^ _052857_/Y (sg13g2_nand2_1)
                                              ...   26 data path points left out
         1    3.1635    0.1161    0.1267    8.1465 ^ remap13103/Y (sg13g2_a22oi_1)
         1    6.7851    0.0593    0.0927    8.2392 v _083168_/Y (sg13g2_inv_1)
                        0.0593    0.0005    8.2397 v u_nco_bank.held_phase[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            8.2397   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0567    0.0038    8.9194 ^ u_nco_bank.held_phase[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7012   clock uncertainty
                                  0.0490    8.7502   clock reconvergence pessimism
                                 -0.3430    8.4072   library setup time
                                            8.4072   data required time
    -------------------------------------------------------------------------------------
                                            8.4072   data required time
                                           -8.2397   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1675   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.0762 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1058 ns over 2 points; the largest steps are 0.1056 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)``. The clock reaches the startpoint after 0.2586 ns and the endpoint after 0.2858 ns.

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
                                              ...   5 clock network points left out
                        0.0215    0.0020    0.2586 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.5256    0.0145    0.1056    0.3642 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0146    0.0002    0.3644 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3644   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0215    0.0022    0.2858 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.3358   clock uncertainty
                                 -0.0270    0.3088   clock reconvergence pessimism
                                 -0.0206    0.2881   library hold time
                                            0.2881   data required time
    -------------------------------------------------------------------------------------
                                            0.2881   data required time
                                           -0.3644   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0762   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.0762 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1058 ns over 2 points; the largest steps are 0.1056 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)``. The clock reaches the startpoint after 0.2586 ns and the endpoint after 0.2858 ns.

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
                                              ...   5 clock network points left out
                        0.0215    0.0020    0.2586 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.5256    0.0145    0.1056    0.3642 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0146    0.0002    0.3644 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3644   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0215    0.0022    0.2858 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.3358   clock uncertainty
                                 -0.0270    0.3088   clock reconvergence pessimism
                                 -0.0206    0.2881   library hold time
                                            0.2881   data required time
    -------------------------------------------------------------------------------------
                                            0.2881   data required time
                                           -0.3644   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0762   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.0762 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1058 ns over 2 points; the largest steps are 0.1056 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)``. The clock reaches the startpoint after 0.2586 ns and the endpoint after 0.2858 ns.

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
                                              ...   5 clock network points left out
                        0.0215    0.0020    0.2586 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.5256    0.0145    0.1056    0.3642 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0146    0.0002    0.3644 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3644   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0215    0.0022    0.2858 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.3358   clock uncertainty
                                 -0.0270    0.3088   clock reconvergence pessimism
                                 -0.0206    0.2881   library hold time
                                            0.2881   data required time
    -------------------------------------------------------------------------------------
                                            0.2881   data required time
                                           -0.3644   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0762   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 1.7382 ns, ``u_tap_controller.trim_tone_select[2]$_DFFE_NP_`` to ``u_trim_readback.snapshot[16]$_DFFE_PP_``. The data path takes 5.1977 ns over 13 points; the largest steps are 1.1761 ns at ``_066836_/Y (sg13g2_nand4_1)`` and 0.6253 ns at ``_066834_/Y (sg13g2_a22oi_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[2]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[16]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0360    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/CLK (sg13g2_dfrbpq_1)
         3   70.8779    0.4481    0.5811    0.5811 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/Q (sg13g2_dfrbpq_1)
         6   44.2367    0.2880    0.4409    1.0219 ^ rebuffer3523/X (sg13g2_buf_1)
         3   11.9871    0.1221    0.1841    1.2060 v _055681_/Y (sg13g2_inv_1)
                                              ...   7 data path points left out
         1    3.5985    0.2094    0.3297    5.1018 ^ _066837_/Y (sg13g2_a22oi_1)
         1    3.2106    0.0604    0.0957    5.1976 v _066838_/Y (sg13g2_inv_1)
                        0.0604    0.0001    5.1977 v u_trim_readback.snapshot[16]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            5.1977   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3368    6.9359   library setup time
                                            6.9359   data required time
    -------------------------------------------------------------------------------------
                                            6.9359   data required time
                                           -5.1977   data arrival time
    -------------------------------------------------------------------------------------
                                            1.7382   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  5.6956  ``trst_n`` to ``u_tap_controller.trim_word_flag``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.7049  ``u_config_ring.shift_stage[0]`` to ``u_config_ring.cfg[0]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24    none  no endpoint's worst path is one of these crossings
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  1.7382  ``u_tap_controller.trim_tone_select[2]`` to ``u_trim_readback.snapshot[16]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  5.5733  ``u_trim_readback.good`` to ``u_tap_controller.dr_shift[0]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  6.0388  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.6556  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.4618  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  6.1735  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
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
