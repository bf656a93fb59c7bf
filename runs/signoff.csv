name,figure,value
clct_slice,bench_cycles_per_evaluation,3
clct_slice,bench_mbist_cycles,5134
clct_slice,bench_prompt_latency_cycles,15
clct_slice,cell_area_um2,359130
clct_slice,core_area_um2,1.68489e+06
clct_slice,die_area_um2,1.72653e+06
clct_slice,excepted_endpoints,0
clct_slice,exceptions,2
clct_slice,hold_slack_ns,0.120402
clct_slice,period_ns,8.3166
clct_slice,power_mw,62.0312
clct_slice,setup_slack_ns,0.096161
clct_slice,synth_cells,19099
clct_slice,timed_endpoints,17508
clct_slice,wire_length_um,1.87365e+06
