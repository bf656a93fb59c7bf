name,figure,value
clct_slice,bench_cycles_per_evaluation,3
clct_slice,bench_mbist_cycles,5134
clct_slice,bench_prompt_latency_cycles,15
clct_slice,cell_area_um2,358763
clct_slice,core_area_um2,1.68489e+06
clct_slice,die_area_um2,1.72653e+06
clct_slice,excepted_endpoints,0
clct_slice,exceptions,2
clct_slice,hold_slack_ns,0.131835
clct_slice,period_ns,8.3166
clct_slice,power_mw,62.5148
clct_slice,setup_slack_ns,0.219183
clct_slice,synth_cells,19145
clct_slice,timed_endpoints,17508
clct_slice,wire_length_um,1.83529e+06
clct_top,bench_cycles_per_evaluation,3
clct_top,bench_mbist_cycles,5134
clct_top,bench_prompt_latency_cycles,15
clct_top,cell_area_um2,257460
clct_top,core_area_um2,8.08088e+06
clct_top,die_area_um2,8.1727e+06
clct_top,excepted_endpoints,474
clct_top,exceptions,12
clct_top,hold_slack_ns,0.020983
clct_top,max_delays_ns,28.3166
clct_top,period_ns,8.3166
clct_top,power_mw,270.444
clct_top,setup_slack_ns,0.110934
clct_top,synth_cells,7363
clct_top,timed_endpoints,23295
clct_top,wire_length_um,1.83418e+06
clct_top_eco1,bench_cycles_per_evaluation,3
clct_top_eco1,bench_mbist_cycles,5134
clct_top_eco1,bench_prompt_latency_cycles,15
clct_top_eco1,cell_area_um2,260169
clct_top_eco1,core_area_um2,8.08088e+06
clct_top_eco1,die_area_um2,8.1727e+06
clct_top_eco1,excepted_endpoints,474
clct_top_eco1,exceptions,12
clct_top_eco1,hold_slack_ns,0.0212
clct_top_eco1,max_delays_ns,28.3166
clct_top_eco1,period_ns,8.3166
clct_top_eco1,power_mw,270.767
clct_top_eco1,setup_slack_ns,0.108885
clct_top_eco1,synth_cells,7391
clct_top_eco1,timed_endpoints,23457
clct_top_eco1,wire_length_um,1.8597e+06
