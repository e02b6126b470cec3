name,figure,value
alwar_scc,bench_frame_interval_cycles,24
alwar_scc,bench_latency_cycles,31
alwar_scc,bench_tones_per_channel,4
alwar_scc,cell_area_um2,998143
alwar_scc,core_area_um2,3.6017e+06
alwar_scc,die_area_um2,3.96598e+06
alwar_scc,excepted_endpoints,6958
alwar_scc,exceptions,20
alwar_scc,hold_slack_ns,0.101124
alwar_scc,max_delays_ns,227.818
alwar_scc,period_ns,7.2727
alwar_scc,power_mw,97.3916
alwar_scc,setup_slack_ns,0.756747
alwar_scc,synth_cells,49289
alwar_scc,timed_endpoints,54301
alwar_scc,wire_length_um,3.90595e+06
alwar_scc_1v1,bench_frame_interval_cycles,24
alwar_scc_1v1,bench_latency_cycles,31
alwar_scc_1v1,bench_tones_per_channel,4
alwar_scc_1v1,cell_area_um2,1.00565e+06
alwar_scc_1v1,core_area_um2,3.6017e+06
alwar_scc_1v1,die_area_um2,3.96598e+06
alwar_scc_1v1,excepted_endpoints,7344
alwar_scc_1v1,exceptions,20
alwar_scc_1v1,hold_slack_ns,0.101023
alwar_scc_1v1,max_delays_ns,227.818
alwar_scc_1v1,period_ns,7.2727
alwar_scc_1v1,power_mw,97.9136
alwar_scc_1v1,setup_slack_ns,0.715932
alwar_scc_1v1,synth_cells,49982
alwar_scc_1v1,timed_endpoints,54592
alwar_scc_1v1,wire_length_um,3.99165e+06
alwar_scc_1v2,bench_frame_interval_cycles,24
alwar_scc_1v2,bench_latency_cycles,31
alwar_scc_1v2,bench_tones_per_channel,4
alwar_scc_1v2,cell_area_um2,1.03544e+06
alwar_scc_1v2,core_area_um2,3.6017e+06
alwar_scc_1v2,die_area_um2,3.96598e+06
alwar_scc_1v2,excepted_endpoints,7344
alwar_scc_1v2,exceptions,20
alwar_scc_1v2,hold_slack_ns,0.110905
alwar_scc_1v2,max_delays_ns,227.818
alwar_scc_1v2,period_ns,7.2727
alwar_scc_1v2,power_mw,85.3616
alwar_scc_1v2,setup_slack_ns,0.828942
alwar_scc_1v2,synth_cells,51607
alwar_scc_1v2,timed_endpoints,54826
alwar_scc_1v2,wire_length_um,4.1548e+06
alwar_scc_1v3,bench_frame_interval_cycles,24
alwar_scc_1v3,bench_latency_cycles,31
alwar_scc_1v3,bench_tones_per_channel,4
alwar_scc_1v3,cell_area_um2,1.05213e+06
alwar_scc_1v3,core_area_um2,3.6017e+06
alwar_scc_1v3,die_area_um2,3.96598e+06
alwar_scc_1v3,excepted_endpoints,7472
alwar_scc_1v3,exceptions,22
alwar_scc_1v3,hold_slack_ns,0.098665
alwar_scc_1v3,max_delays_ns,227.818
alwar_scc_1v3,period_ns,7.2727
alwar_scc_1v3,power_mw,86.086
alwar_scc_1v3,setup_slack_ns,0.593878
alwar_scc_1v3,synth_cells,51174
alwar_scc_1v3,timed_endpoints,54910
alwar_scc_1v3,wire_length_um,4.28953e+06
alwar_scc_1v3_trial,bench_frame_interval_cycles,24
alwar_scc_1v3_trial,bench_latency_cycles,31
alwar_scc_1v3_trial,bench_tones_per_channel,4
alwar_scc_1v3_trial,cell_area_um2,1.05213e+06
alwar_scc_1v3_trial,core_area_um2,3.6017e+06
alwar_scc_1v3_trial,die_area_um2,3.96598e+06
alwar_scc_1v3_trial,excepted_endpoints,7472
alwar_scc_1v3_trial,exceptions,22
alwar_scc_1v3_trial,hold_slack_ns,0.098665
alwar_scc_1v3_trial,max_delays_ns,227.818
alwar_scc_1v3_trial,period_ns,7.2727
alwar_scc_1v3_trial,power_mw,86.1012
alwar_scc_1v3_trial,setup_slack_ns,0.593887
alwar_scc_1v3_trial,synth_cells,51997
alwar_scc_1v3_trial,timed_endpoints,54954
alwar_scc_1v3_trial,wire_length_um,4.28987e+06
alwar_scc_1v3v1,bench_frame_interval_cycles,24
alwar_scc_1v3v1,bench_latency_cycles,31
alwar_scc_1v3v1,bench_tones_per_channel,4
alwar_scc_1v3v1,cell_area_um2,1.05213e+06
alwar_scc_1v3v1,core_area_um2,3.6017e+06
alwar_scc_1v3v1,die_area_um2,3.96598e+06
alwar_scc_1v3v1,excepted_endpoints,7472
alwar_scc_1v3v1,exceptions,22
alwar_scc_1v3v1,hold_slack_ns,0.098665
alwar_scc_1v3v1,max_delays_ns,227.818
alwar_scc_1v3v1,period_ns,7.2727
alwar_scc_1v3v1,power_mw,86.1044
alwar_scc_1v3v1,setup_slack_ns,0.593356
alwar_scc_1v3v1,synth_cells,51286
alwar_scc_1v3v1,timed_endpoints,54910
alwar_scc_1v3v1,wire_length_um,4.29129e+06
alwar_scc_1v4,bench_frame_interval_cycles,24
alwar_scc_1v4,bench_latency_cycles,31
alwar_scc_1v4,bench_tones_per_channel,4
alwar_scc_1v4,cell_area_um2,1.103e+06
alwar_scc_1v4,core_area_um2,3.6017e+06
alwar_scc_1v4,die_area_um2,3.96598e+06
alwar_scc_1v4,excepted_endpoints,7472
alwar_scc_1v4,exceptions,22
alwar_scc_1v4,hold_slack_ns,0.109962
alwar_scc_1v4,max_delays_ns,224.461
alwar_scc_1v4,period_ns,6.1538
alwar_scc_1v4,power_mw,108.23
alwar_scc_1v4,setup_slack_ns,0.149175
alwar_scc_1v4,synth_cells,52714
alwar_scc_1v4,timed_endpoints,54920
alwar_scc_1v4,wire_length_um,4.50965e+06
alwar_scc_sp,bench_frame_interval_cycles,24
alwar_scc_sp,bench_latency_cycles,31
alwar_scc_sp,bench_tones_per_channel,4
alwar_scc_sp,cell_area_um2,995144
alwar_scc_sp,core_area_um2,2.58782e+06
alwar_scc_sp,die_area_um2,2.90047e+06
alwar_scc_sp,excepted_endpoints,7504
alwar_scc_sp,exceptions,22
alwar_scc_sp,hold_slack_ns,0.077366
alwar_scc_sp,max_delays_ns,227.818
alwar_scc_sp,period_ns,7.2727
alwar_scc_sp,power_mw,85.7373
alwar_scc_sp,setup_slack_ns,0.466947
alwar_scc_sp,synth_cells,50765
alwar_scc_sp,timed_endpoints,53946
alwar_scc_sp,wire_length_um,3.84211e+06
