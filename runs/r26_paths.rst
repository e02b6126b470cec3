.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_sp

r26 at e4c07b3: worst paths and exceptions
==========================================

Sign-off verdict OPEN. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.5090 ns, ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_`` to ``u_nco_bank.inc[0][31]$_DFFE_PP0P_``. The data path takes 6.1430 ns over 37 points; the largest steps are 0.5760 ns at ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)`` and 0.3662 ns at ``remap17073/Y (sg13g2_o21ai_1)``. The clock reaches the startpoint after 1.8594 ns and the endpoint after 1.7356 ns.

::

    Startpoint: u_frame_sequencer.base_inc[1]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[0][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0768    0.0019    1.8594 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         4   76.2675    0.2665    0.5760    2.4354 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         3   14.6688    0.1147    0.2045    2.6399 v _046979_/Y (sg13g2_nand2_2)
         2   12.0762    0.1201    0.1759    2.8158 ^ _062288_/Y (sg13g2_a21oi_2)
                                              ...   31 data path points left out
         1    3.1547    0.1288    0.1304    7.9256 ^ remap17848/Y (sg13g2_a22oi_1)
         1    3.1406    0.0461    0.0767    8.0023 v remap17849/Y (sg13g2_inv_1)
                        0.0461    0.0001    8.0024 v u_nco_bank.inc[0][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            8.0024   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0909    0.0015    9.0083 ^ u_nco_bank.inc[0][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7901   clock uncertainty
                                  0.0482    8.8383   clock reconvergence pessimism
                                 -0.3269    8.5114   library setup time
                                            8.5114   data required time
    -------------------------------------------------------------------------------------
                                            8.5114   data required time
                                           -8.0024   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5090   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 451: slack 0.5090 ns, ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_`` to ``u_nco_bank.inc[0][31]$_DFFE_PP0P_``. The data path takes 6.1430 ns over 37 points; the largest steps are 0.5760 ns at ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)`` and 0.3662 ns at ``remap17073/Y (sg13g2_o21ai_1)``. The clock reaches the startpoint after 1.8594 ns and the endpoint after 1.7356 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6156) has the same slack.

::

    Startpoint: u_frame_sequencer.base_inc[1]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[0][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0768    0.0019    1.8594 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         4   76.2675    0.2665    0.5760    2.4354 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         3   14.6688    0.1147    0.2045    2.6399 v _046979_/Y (sg13g2_nand2_2)
         2   12.0762    0.1201    0.1759    2.8158 ^ _062288_/Y (sg13g2_a21oi_2)
                                              ...   31 data path points left out
         1    3.1547    0.1288    0.1304    7.9256 ^ remap17848/Y (sg13g2_a22oi_1)
         1    3.1406    0.0461    0.0767    8.0023 v remap17849/Y (sg13g2_inv_1)
                        0.0461    0.0001    8.0024 v u_nco_bank.inc[0][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            8.0024   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0909    0.0015    9.0083 ^ u_nco_bank.inc[0][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7901   clock uncertainty
                                  0.0482    8.8383   clock reconvergence pessimism
                                 -0.3269    8.5114   library setup time
                                            8.5114   data required time
    -------------------------------------------------------------------------------------
                                            8.5114   data required time
                                           -8.0024   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5090   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.5310 ns, from ``g_lane[1].u_lms_lane.token[9][7]$_DFF_P_`` to ``scan_out[5]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6195) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.2543 ns, ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_`` to ``u_nco_bank.inc[0][31]$_DFFE_PP0P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 18.7985 ns, ``scan_in[0]`` to ``u_frame_output.out_q[176]$_DFF_PP0_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.5090 ns, ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_`` to ``u_nco_bank.inc[0][31]$_DFFE_PP0P_``. The data path takes 6.1430 ns over 37 points; the largest steps are 0.5760 ns at ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)`` and 0.3662 ns at ``remap17073/Y (sg13g2_o21ai_1)``. The clock reaches the startpoint after 1.8594 ns and the endpoint after 1.7356 ns.

::

    Startpoint: u_frame_sequencer.base_inc[1]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[0][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0768    0.0019    1.8594 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         4   76.2675    0.2665    0.5760    2.4354 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         3   14.6688    0.1147    0.2045    2.6399 v _046979_/Y (sg13g2_nand2_2)
         2   12.0762    0.1201    0.1759    2.8158 ^ _062288_/Y (sg13g2_a21oi_2)
                                              ...   31 data path points left out
         1    3.1547    0.1288    0.1304    7.9256 ^ remap17848/Y (sg13g2_a22oi_1)
         1    3.1406    0.0461    0.0767    8.0023 v remap17849/Y (sg13g2_inv_1)
                        0.0461    0.0001    8.0024 v u_nco_bank.inc[0][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            8.0024   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0909    0.0015    9.0083 ^ u_nco_bank.inc[0][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7901   clock uncertainty
                                  0.0482    8.8383   clock reconvergence pessimism
                                 -0.3269    8.5114   library setup time
                                            8.5114   data required time
    -------------------------------------------------------------------------------------
                                            8.5114   data required time
                                           -8.0024   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5090   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 451: slack 0.5090 ns, ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_`` to ``u_nco_bank.inc[0][31]$_DFFE_PP0P_``. The data path takes 6.1430 ns over 37 points; the largest steps are 0.5760 ns at ``u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)`` and 0.3662 ns at ``remap17073/Y (sg13g2_o21ai_1)``. The clock reaches the startpoint after 1.8594 ns and the endpoint after 1.7356 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6156) has the same slack.

::

    Startpoint: u_frame_sequencer.base_inc[1]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[0][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   9 clock network points left out
                        0.0768    0.0019    1.8594 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         4   76.2675    0.2665    0.5760    2.4354 ^ u_frame_sequencer.base_inc[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         3   14.6688    0.1147    0.2045    2.6399 v _046979_/Y (sg13g2_nand2_2)
         2   12.0762    0.1201    0.1759    2.8158 ^ _062288_/Y (sg13g2_a21oi_2)
                                              ...   31 data path points left out
         1    3.1547    0.1288    0.1304    7.9256 ^ remap17848/Y (sg13g2_a22oi_1)
         1    3.1406    0.0461    0.0767    8.0023 v remap17849/Y (sg13g2_inv_1)
                        0.0461    0.0001    8.0024 v u_nco_bank.inc[0][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            8.0024   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   9 clock network points left out
                        0.0909    0.0015    9.0083 ^ u_nco_bank.inc[0][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.7901   clock uncertainty
                                  0.0482    8.8383   clock reconvergence pessimism
                                 -0.3269    8.5114   library setup time
                                            8.5114   data required time
    -------------------------------------------------------------------------------------
                                            8.5114   data required time
                                           -8.0024   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5090   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.0763 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1059 ns over 2 points; the largest steps are 0.1057 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)``. The clock reaches the startpoint after 0.2600 ns and the endpoint after 0.2873 ns.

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
                        0.0215    0.0020    0.2600 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.5607    0.0147    0.1057    0.3657 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0147    0.0002    0.3659 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3659   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0215    0.0022    0.2873 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.3373   clock uncertainty
                                 -0.0272    0.3102   clock reconvergence pessimism
                                 -0.0206    0.2895   library hold time
                                            0.2895   data required time
    -------------------------------------------------------------------------------------
                                            0.2895   data required time
                                           -0.3659   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0763   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.0763 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1059 ns over 2 points; the largest steps are 0.1057 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)``. The clock reaches the startpoint after 0.2600 ns and the endpoint after 0.2873 ns.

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
                        0.0215    0.0020    0.2600 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.5607    0.0147    0.1057    0.3657 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0147    0.0002    0.3659 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3659   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0215    0.0022    0.2873 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.3373   clock uncertainty
                                 -0.0272    0.3102   clock reconvergence pessimism
                                 -0.0206    0.2895   library hold time
                                            0.2895   data required time
    -------------------------------------------------------------------------------------
                                            0.2895   data required time
                                           -0.3659   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0763   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.0763 ns, ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1059 ns over 2 points; the largest steps are 0.1057 ns at ``u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)``. The clock reaches the startpoint after 0.2600 ns and the endpoint after 0.2873 ns.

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
                        0.0215    0.0020    0.2600 ^ u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    3.5607    0.0147    0.1057    0.3657 v u_tap_controller.u_done_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0147    0.0002    0.3659 v u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                            0.3659   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0215    0.0022    0.2873 ^ u_tap_controller.u_done_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    0.3373   clock uncertainty
                                 -0.0272    0.3102   clock reconvergence pessimism
                                 -0.0206    0.2895   library hold time
                                            0.2895   data required time
    -------------------------------------------------------------------------------------
                                            0.2895   data required time
                                           -0.3659   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0763   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 1.9465 ns, ``u_tap_controller.trim_tone_select[2]$_DFFE_NP_`` to ``u_trim_readback.snapshot[16]$_DFFE_PP_``. The data path takes 4.9907 ns over 13 points; the largest steps are 1.2434 ns at ``_066836_/Y (sg13g2_nand4_1)`` and 0.5726 ns at ``_066834_/Y (sg13g2_a22oi_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[2]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[16]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0361    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/CLK (sg13g2_dfrbpq_2)
         3   76.8714    0.2510    0.4617    0.4617 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/Q (sg13g2_dfrbpq_2)
         6   45.7156    0.2965    0.3965    0.8582 ^ rebuffer3523/X (sg13g2_buf_1)
         3   11.0273    0.1175    0.1783    1.0365 v _055681_/Y (sg13g2_inv_1)
                                              ...   7 data path points left out
         1    3.5050    0.2213    0.3410    4.8927 ^ _066837_/Y (sg13g2_a22oi_1)
         1    3.1945    0.0623    0.0979    4.9906 v _066838_/Y (sg13g2_inv_1)
                        0.0623    0.0001    4.9907 v u_trim_readback.snapshot[16]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                                            4.9907   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3355    6.9372   library setup time
                                            6.9372   data required time
    -------------------------------------------------------------------------------------
                                            6.9372   data required time
                                           -4.9907   data arrival time
    -------------------------------------------------------------------------------------
                                            1.9465   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  5.8749  ``trst_n`` to ``u_tap_controller.state[2]``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.6735  ``u_config_ring.shift_stage[0]`` to ``u_config_ring.cfg[0]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24  5.7514  ``u_memory_bist.fail[4]`` to ``u_tap_controller.dr_shift[2]``
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  1.9465  ``u_tap_controller.trim_tone_select[2]`` to ``u_trim_readback.snapshot[16]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  5.6822  ``u_trim_readback.good`` to ``u_tap_controller.dr_shift[0]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  6.0428  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.7332  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.4635  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  6.1599  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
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
