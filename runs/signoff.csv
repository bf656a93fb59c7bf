name,figure,value
clct_slice,bench_cycles_per_evaluation,3
clct_slice,bench_mbist_cycles,5134
clct_slice,bench_prompt_latency_cycles,15
clct_slice,cell_area_um2,356346
clct_slice,core_area_um2,1.64477e+06
clct_slice,die_area_um2,1.68578e+06
clct_slice,excepted_endpoints,0
clct_slice,exceptions,2
clct_slice,hold_slack_ns,0.0802
clct_slice,period_ns,8.3166
clct_slice,power_mw,52.6093
clct_slice,setup_slack_ns,0.033634
clct_slice,synth_cells,15863
clct_slice,timed_endpoints,17784
clct_slice,wire_length_um,1.82371e+06
clct_top,bench_cycles_per_evaluation,3
clct_top,bench_mbist_cycles,5134
clct_top,bench_prompt_latency_cycles,15
clct_top,cell_area_um2,266123
clct_top,core_area_um2,7.91411e+06
clct_top,die_area_um2,8.00529e+06
clct_top,excepted_endpoints,474
clct_top,exceptions,12
clct_top,hold_slack_ns,0.063344
clct_top,max_delays_ns,28.3166
clct_top,period_ns,8.3166
clct_top,power_mw,231.196
clct_top,setup_slack_ns,0.309774
clct_top,synth_cells,7453
clct_top,timed_endpoints,23478
clct_top,wire_length_um,1.86184e+06
