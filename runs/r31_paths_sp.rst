.. Written by checks/path_excerpts.py from build/signoff/alwar_scc_sp

r31 at 68af68d: worst paths and exceptions
==========================================

Sign-off verdict PASS. Times are in ns as the timer printed them. Each excerpt folds the clock trees into one line and keeps the first 4 and last 3 points of a longer data path.

Worst setup paths at slow_1p08V_125C
------------------------------------

Next to the worst path of ``func`` and ``bist``, each mode shows the worst setup path of the group ``clk`` proper: launched at a register or SRAM macro on ``clk`` and captured at another, which leaves out recovery and removal checks, ports and clock gates. We take the worst such path of the group in the setup report and hold it to the worst endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so where none of them is such a path, the row stands in for it.

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 0.4669 ns, ``u_frequency_loop.trim[161]$_DFFE_PP0P_`` to ``u_nco_bank.inc[5][31]$_DFFE_PP0P_``. The data path takes 6.1590 ns over 34 points; the largest steps are 0.3494 ns at ``u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2979 ns at ``_058680_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 1.7998 ns and the endpoint after 1.6338 ns.

::

    Startpoint: u_frequency_loop.trim[161]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[5][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0740    0.0012    1.7998 ^ u_frequency_loop.trim[161]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2    4.8320    0.0557    0.3494    2.1492 v u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   32.3232    0.1746    0.2295    2.3787 v rebuffer3166/X (sg13g2_buf_1)
         2    7.4296    0.0905    0.1405    2.5192 ^ _058637_/Y (sg13g2_nand2_1)
                                              ...   28 data path points left out
         1    3.9398    0.1014    0.1619    7.8457 ^ _058758_/Y (sg13g2_xnor2_1)
         1    3.2076    0.0922    0.1128    7.9585 v _058760_/Y (sg13g2_o21ai_1)
                        0.0922    0.0002    7.9588 v u_nco_bank.inc[5][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.9588   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0520    0.0010    8.9065 ^ u_nco_bank.inc[5][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6883   clock uncertainty
                                  0.0930    8.7813   clock reconvergence pessimism
                                 -0.3555    8.4257   library setup time
                                            8.4257   data required time
    -------------------------------------------------------------------------------------
                                            8.4257   data required time
                                           -7.9588   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4669   slack (MET)

``func``, group ``clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``, line 443: slack 0.4669 ns, ``u_frequency_loop.trim[161]$_DFFE_PP0P_`` to ``u_nco_bank.inc[5][31]$_DFFE_PP0P_``. The data path takes 6.1590 ns over 34 points; the largest steps are 0.3494 ns at ``u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2979 ns at ``_058680_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 1.7998 ns and the endpoint after 1.6338 ns. The worst register row of ``timing/func/slow_1p08V_125C/sta.tsv`` (line 6149) has the same slack.

::

    Startpoint: u_frequency_loop.trim[161]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[5][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0740    0.0012    1.7998 ^ u_frequency_loop.trim[161]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2    4.8320    0.0557    0.3494    2.1492 v u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   32.3232    0.1746    0.2295    2.3787 v rebuffer3166/X (sg13g2_buf_1)
         2    7.4296    0.0905    0.1405    2.5192 ^ _058637_/Y (sg13g2_nand2_1)
                                              ...   28 data path points left out
         1    3.9398    0.1014    0.1619    7.8457 ^ _058758_/Y (sg13g2_xnor2_1)
         1    3.2076    0.0922    0.1128    7.9585 v _058760_/Y (sg13g2_o21ai_1)
                        0.0922    0.0002    7.9588 v u_nco_bank.inc[5][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.9588   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0520    0.0010    8.9065 ^ u_nco_bank.inc[5][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6883   clock uncertainty
                                  0.0930    8.7813   clock reconvergence pessimism
                                 -0.3555    8.4257   library setup time
                                            8.4257   data required time
    -------------------------------------------------------------------------------------
                                            8.4257   data required time
                                           -7.9588   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4669   slack (MET)

``shift``, group ``clk``: none of the 5 paths of the group in ``timing/shift/slow_1p08V_125C/setup.rpt`` runs between registers; each starts or ends at a port (the worst, 18.6157 ns, from ``u_frequency_loop.partial[2][44]$_DFFE_PP_`` to ``scan_out[4]``). The worst register row of ``timing/shift/slow_1p08V_125C/sta.tsv`` (line 6188) stands in for it, with the slack, endpoint and startpoint but no points: slack 32.2124 ns, ``u_frequency_loop.trim[161]$_DFFE_PP0P_`` to ``u_nco_bank.inc[5][31]$_DFFE_PP0P_``. 8 endpoints of ``clk`` have a worse path from a port or another clock (the worst 18.9782 ns, ``scan_in[3]`` to ``g_lane[1].u_lms_lane.tone_sum_i[2]$_DFFE_PP_/SCD``), and a register path to one of them would not show in these rows.

``bist``, from ``timing/bist/slow_1p08V_125C/setup.rpt``: slack 0.4669 ns, ``u_frequency_loop.trim[161]$_DFFE_PP0P_`` to ``u_nco_bank.inc[5][31]$_DFFE_PP0P_``. The data path takes 6.1590 ns over 34 points; the largest steps are 0.3494 ns at ``u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2979 ns at ``_058680_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 1.7998 ns and the endpoint after 1.6338 ns.

::

    Startpoint: u_frequency_loop.trim[161]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[5][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0740    0.0012    1.7998 ^ u_frequency_loop.trim[161]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2    4.8320    0.0557    0.3494    2.1492 v u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   32.3232    0.1746    0.2295    2.3787 v rebuffer3166/X (sg13g2_buf_1)
         2    7.4296    0.0905    0.1405    2.5192 ^ _058637_/Y (sg13g2_nand2_1)
                                              ...   28 data path points left out
         1    3.9398    0.1014    0.1619    7.8457 ^ _058758_/Y (sg13g2_xnor2_1)
         1    3.2076    0.0922    0.1128    7.9585 v _058760_/Y (sg13g2_o21ai_1)
                        0.0922    0.0002    7.9588 v u_nco_bank.inc[5][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.9588   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0520    0.0010    8.9065 ^ u_nco_bank.inc[5][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6883   clock uncertainty
                                  0.0930    8.7813   clock reconvergence pessimism
                                 -0.3555    8.4257   library setup time
                                            8.4257   data required time
    -------------------------------------------------------------------------------------
                                            8.4257   data required time
                                           -7.9588   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4669   slack (MET)

``bist``, group ``clk``, from ``timing/bist/slow_1p08V_125C/setup.rpt``, line 443: slack 0.4669 ns, ``u_frequency_loop.trim[161]$_DFFE_PP0P_`` to ``u_nco_bank.inc[5][31]$_DFFE_PP0P_``. The data path takes 6.1590 ns over 34 points; the largest steps are 0.3494 ns at ``u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)`` and 0.2979 ns at ``_058680_/X (sg13g2_a21o_2)``. The clock reaches the startpoint after 1.7998 ns and the endpoint after 1.6338 ns. The worst register row of ``timing/bist/slow_1p08V_125C/sta.tsv`` (line 6149) has the same slack.

::

    Startpoint: u_frequency_loop.trim[161]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_nco_bank.inc[5][31]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   10 clock network points left out
                        0.0740    0.0012    1.7998 ^ u_frequency_loop.trim[161]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2    4.8320    0.0557    0.3494    2.1492 v u_frequency_loop.trim[161]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         4   32.3232    0.1746    0.2295    2.3787 v rebuffer3166/X (sg13g2_buf_1)
         2    7.4296    0.0905    0.1405    2.5192 ^ _058637_/Y (sg13g2_nand2_1)
                                              ...   28 data path points left out
         1    3.9398    0.1014    0.1619    7.8457 ^ _058758_/Y (sg13g2_xnor2_1)
         1    3.2076    0.0922    0.1128    7.9585 v _058760_/Y (sg13g2_o21ai_1)
                        0.0922    0.0002    7.9588 v u_nco_bank.inc[5][31]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                            7.9588   data arrival time

                                  7.2727    7.2727   clock clk (rise edge)
                                  0.0000    7.2727   clock source latency
                                              ...   10 clock network points left out
                        0.0520    0.0010    8.9065 ^ u_nco_bank.inc[5][31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    8.6883   clock uncertainty
                                  0.0930    8.7813   clock reconvergence pessimism
                                 -0.3555    8.4257   library setup time
                                            8.4257   data required time
    -------------------------------------------------------------------------------------
                                            8.4257   data required time
                                           -7.9588   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4669   slack (MET)

Worst hold paths at fast_1p32V_m40C
-----------------------------------

``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``: slack 0.0774 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1071 ns over 2 points; the largest steps are 0.1069 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)``. The clock reaches the startpoint after 0.2618 ns and the endpoint after 0.2894 ns.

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
                        0.0227    0.0030    0.2618 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    4.0731    0.0156    0.1069    0.3687 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0156    0.0002    0.3689 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3689   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0228    0.0034    0.2894 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3394   clock uncertainty
                                 -0.0272    0.3122   clock reconvergence pessimism
                                 -0.0207    0.2915   library hold time
                                            0.2915   data required time
    -------------------------------------------------------------------------------------
                                            0.2915   data required time
                                           -0.3689   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0774   slack (MET)

``shift``, from ``timing/shift/fast_1p32V_m40C/hold.rpt``: slack 0.0774 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1071 ns over 2 points; the largest steps are 0.1069 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)``. The clock reaches the startpoint after 0.2618 ns and the endpoint after 0.2894 ns.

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
                        0.0227    0.0030    0.2618 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    4.0731    0.0156    0.1069    0.3687 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0156    0.0002    0.3689 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3689   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0228    0.0034    0.2894 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3394   clock uncertainty
                                 -0.0272    0.3122   clock reconvergence pessimism
                                 -0.0207    0.2915   library hold time
                                            0.2915   data required time
    -------------------------------------------------------------------------------------
                                            0.2915   data required time
                                           -0.3689   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0774   slack (MET)

``bist``, from ``timing/bist/fast_1p32V_m40C/hold.rpt``: slack 0.0774 ns, ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_`` to ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_``. The data path takes 0.1071 ns over 2 points; the largest steps are 0.1069 ns at ``u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)`` and 0.0002 ns at ``u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)``. The clock reaches the startpoint after 0.2618 ns and the endpoint after 0.2894 ns.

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
                        0.0227    0.0030    0.2618 ^ u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
         1    4.0731    0.0156    0.1069    0.3687 v u_tap_controller.u_acknowledge_sync.stage[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                        0.0156    0.0002    0.3689 v u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/D (sg13g2_dfrbpq_2)
                                            0.3689   data arrival time

                                  0.0000    0.0000   clock tck (rise edge)
                                  0.0000    0.0000   clock source latency
                                              ...   5 clock network points left out
                        0.0228    0.0034    0.2894 ^ u_tap_controller.u_acknowledge_sync.stage[1]$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
                                  0.0500    0.3394   clock uncertainty
                                 -0.0272    0.3122   clock reconvergence pessimism
                                 -0.0207    0.2915   library hold time
                                            0.2915   data required time
    -------------------------------------------------------------------------------------
                                            0.2915   data required time
                                           -0.3689   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0774   slack (MET)

Clock-domain crossings
----------------------

The crossings are bounded by delay limits, and the timer reports the paths under such a limit in the group 'path delay' of the setup report. The worst of them in ``func`` at slow_1p08V_125C:

``func``, from ``timing/func/slow_1p08V_125C/setup.rpt``: slack 2.0915 ns, ``u_tap_controller.trim_tone_select[2]$_DFFE_NP_`` to ``u_trim_readback.snapshot[2]$_DFFE_PP_``. The data path takes 4.8423 ns over 10 points; the largest steps are 1.1408 ns at ``_062195_/Y (sg13g2_nand4_1)`` and 0.8810 ns at ``_053189_/X (sg13g2_or3_1)``.

::

    Startpoint: u_tap_controller.trim_tone_select[2]$_DFFE_NP_
                (rising edge-triggered flip-flop clocked by tck')
    Endpoint: u_trim_readback.snapshot[2]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0330    0.0000    0.0000 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/CLK (sg13g2_dfrbpq_1)
         3  134.7962    0.8489    0.8490    0.8490 ^ u_tap_controller.trim_tone_select[2]$_DFFE_NP_/Q (sg13g2_dfrbpq_1)
         1    4.8043    0.1534    0.2510    1.1000 v rebuffer5700/Y (sg13g2_inv_1)
         7   26.1214    0.1823    0.2259    1.3259 ^ rebuffer5701/Y (sg13g2_inv_1)
                                              ...   4 data path points left out
         1    4.3157    0.2198    0.3465    4.7434 ^ _062196_/Y (sg13g2_a22oi_1)
         1    3.3422    0.0627    0.0986    4.8420 v _062197_/Y (sg13g2_inv_1)
                        0.0627    0.0002    4.8423 v u_trim_readback.snapshot[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            4.8423   data arrival time

                                  7.2727    7.2727   max_delay
                                 -0.3389    6.9338   library setup time
                                            6.9338   data required time
    -------------------------------------------------------------------------------------
                                            6.9338   data required time
                                           -4.8423   data arrival time
    -------------------------------------------------------------------------------------
                                            2.0915   slack (MET)

The worst slack of each listed crossing in ``func`` at slow_1p08V_125C, taken from the worst path to each endpoint. The scan shift mode is not searched for crossings.

===============================================  =============================================  =====  ======  ====================
Entry                                            Clocks                                         Count   Slack  Worst
===============================================  =============================================  =====  ======  ====================
``other/trst_n``                                 asynchronous to tck                               17  5.7503  ``trst_n`` to ``u_tap_controller.trim_word_flag``
``qualified/u_config_ring.shift_stage``          ring_clk to clk                                  297  5.5331  ``u_config_ring.shift_stage[39]`` to ``u_config_ring.cfg[39]``
``qualified/u_memory_bist.fail``                 clk to tck                                        24  5.5773  ``u_memory_bist.fail[2]`` to ``u_tap_controller.dr_shift[2]``
``qualified/u_tap_controller.trim_tone_select``  tck to clk                                        99  2.0915  ``u_tap_controller.trim_tone_select[2]`` to ``u_trim_readback.snapshot[2]``
``qualified/u_trim_readback.snapshot``           clk to tck                                        71  5.4690  ``u_trim_readback.snapshot[26]`` to ``u_tap_controller.dr_shift[30]``
``reset/ring_rst_n``                             asynchronous to clk, asynchronous to ring_clk      2  6.0852  ``ring_rst_n`` to ``u_config_ring.u_update_reset_sync.stage[0]``
``reset/rst_n``                                  asynchronous to clk                                3  4.9529  ``rst_n`` to ``u_memory_bist.u_reset_sync.stage[0]``
``synchroniser/u_config_ring.request``           clk to tck, ring_clk to clk, tck to clk            3  6.4826  ``u_config_ring.request`` to ``u_config_ring.u_request_sync.stage[0]``
``synchroniser/u_tap_controller.trim_request``   clk to tck, tck to clk                             2  5.9587  ``u_tap_controller.trim_request`` to ``u_trim_readback.u_request_sync.stage[0]``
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
