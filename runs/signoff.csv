name,figure,value
alwar_scc,bench_frame_interval_cycles,24
alwar_scc,bench_latency_cycles,31
alwar_scc,bench_tones_per_channel,4
alwar_scc,cell_area_um2,961862
alwar_scc,core_area_um2,3.5993e+06
alwar_scc,die_area_um2,3.96012e+06
alwar_scc,excepted_endpoints,6958
alwar_scc,exceptions,20
alwar_scc,hold_slack_ns,0.061911
alwar_scc,max_delays_ns,227.818
alwar_scc,period_ns,7.2727
alwar_scc,power_mw,77.5268
alwar_scc,setup_slack_ns,0.636754
alwar_scc,synth_cells,49289
alwar_scc,timed_endpoints,54301
alwar_scc,wire_length_um,3.51747e+06
