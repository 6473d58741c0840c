name,figure,value
dptx,bench_coded_gbps,77.576
dptx,bench_cycles,5814
dptx,bench_max_latency_cycles,12
dptx,cell_area_um2,4974.96
dptx,core_area_um2,14648.1
dptx,die_area_um2,15734
dptx,excepted_endpoints,1172
dptx,exceptions,14
dptx,hold_slack_ns,0.003995
dptx,max_delays_ns,1
dptx,period_ns,1
dptx,power_mw,58.6899
dptx,setup_slack_ns,0.06439
dptx,synth_cells,25633
dptx,timed_endpoints,26480
dptx,wire_length_um,227426
